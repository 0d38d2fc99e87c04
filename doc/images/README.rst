Layout pictures
===============

These pictures are generated files. Each was drawn by the picture script of its level (``flow/picture.tcl`` for
the partition, ``flow/top/picture.tcl`` for the top and the compact top, ``flow/top/congestion.tcl`` and
``flow/compact/trial_congestion.tcl`` for the congestion maps) from the DEF of the run named below, and copied here
by hand.

==============================  ==================================================  ===================================
Picture                         Content                                             Made by
==============================  ==================================================  ===================================
``compact_final.png``           the whole routed compact top die (release 2.0,      ``make compact``, compact-15
                                598.40 um, floorplan spine)
``compact_final_centre.png``    the centre of the compact top: SRAMs, bays,          ``make compact``, compact-15
                                channels, central block and the thin bands
``compact_final_clock.png``     the floorplan spine of the compact top               ``make compact``, compact-15
``compact_final_clock_centre``  the same around the central block                   ``make compact``, compact-15
``compact_global_route_*.png``  congestion maps of the global route, whole die      ``make compact``, compact-15
                                and centre, with ten rounds of rip-up
``compact_trial_b3_*.png``      congestion map of compact-b3's global route          compact-b3, by hand
``compact_trial_row_*.png``     placement and congestion of the dropped row plan    compact-trial-11, by hand
``compact_trial_low_*.png``     the same for the dropped 576.64 um column           compact-trial-11, by hand
``colgroup_r21_final.png``      the routed partition of release 2.1, whole strip    ``make colgroup-r21``,
                                                                                    r21-colgroup-4
``colgroup_r21_final_clock*``   release 2.1's partition clock alone (``clk``,       ``make colgroup-r21``,
                                spine, taps, gates, pads and leaf nets), whole      r21-colgroup-4's DEF
                                strip and the four column slots at the centre
``compact_r21_final.png``       the whole routed compact top of release 2.1         ``make compact-r21``, r21-top-13
``compact_r21_final_centre``    its centre: SRAMs, bays, channels, central block    ``make compact-r21``, r21-top-13
``compact_r21_final_clock*``    release 2.1's top spine of inverters over the       ``make compact-r21``, r21-top-13
                                whole die and around the central block: root,
                                spine segments, pin and tap nets
``top_final_centre.png``        the centre of the routed top: SRAMs, central        ``make signoff``, close-2
                                block, bands and the inner ends of partitions 1
                                and 2
``top_final.png``               the whole routed top die                            ``make signoff``, close-2
``top_final_clock.png``         the clock spine of the routed top over the whole    ``make signoff``, close-2
                                die: trunk, spine segments, pin and tap nets
``top_final_clock_centre.png``  the same around the central block, with the trunk   ``make signoff``, close-2
                                from the ``clk`` pin up to the upper band
``colgroup_final.png``          the whole routed partition strip                    ``make signoff``, close-2
``top_place_centre.png``        the centre of the placed top, before the clock      ``make signoff``, close-2
                                tree
``colgroup_place.png``          the whole placed partition strip                    ``make signoff``, close-2
``eco2_change.png``             ECO 2's two rerouted nets with the register port's  ``make eco2``, eco2-1's DEF
                                two reset synchronizers, each pair of stages in a
                                colour of its own, near the central block's lower
                                edge, drawn by ``eco/eco2/picture.tcl``
==============================  ==================================================  ===================================

Layout pictures
===============

These pictures are generated files. Each was drawn by the picture script of its level (``flow/picture.tcl`` for
the partition, ``flow/top/picture.tcl`` for the top) from the final DEF of the run named below, and copied here by
hand.

==========================  ======================================================  ===================================
Picture                     Content                                                 Made by
==========================  ======================================================  ===================================
``top_final_centre.png``    the centre of the routed top: SRAMs, central block,     ``make top``, top-eco-1
                            bands and the inner ends of partitions 1 and 2
``top_final.png``           the whole routed top die                                ``make top``, top-eco-1
``colgroup_final.png``      the whole routed partition strip                        ``make colgroup``, cg-signoff-3
``top_place_centre.png``    the centre of the placed top, before the clock tree     ``make top``, top-eco-1
``colgroup_place.png``      the whole placed partition strip                        ``make colgroup``, cg-signoff-3
==========================  ======================================================  ===================================

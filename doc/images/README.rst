Layout pictures
===============

These pictures are generated files. Each was drawn by ``flow/picture.tcl`` from the DEF of the run named below
and copied here by hand.

==========================  ======================================================  =========================
Picture                     Content                                                 Made by
==========================  ======================================================  =========================
``top_place.png``           the whole top die after placement                        ``make top``, top-place-1
``top_place_centre.png``    the centre of the top: SRAMs, central block and bands    ``make top``, top-place-1
``colgroup_final.png``      the whole partition strip after routing                  ``make colgroup``, cg-route-1
==========================  ======================================================  =========================

route_r6: make signoff from a clean checkout, with the area-mapped ECO
======================================================================

One ``make signoff`` in a clean clone of 3774ae9 with an empty ``build/`` and
the Makefile's defaults (12 of 15 cores). While release 1.0's stages ran, the
clone was fast-forwarded to ecb324b, which changes only ``eco/cone.py``,
``eco/functional.tcl`` and ``eco/tb.patch``; no input of a release 1.0 stage
or of its sign-off changed. The ECO's stages began after that and ran at
ecb324b. The invocation ended with exit status 2 after 2 h 50 min, because the
ECO's detailed route left markers.

Release 1.0
-----------

Release 1.0 came out equal to route_r5 in every figure, and its netlist is the
same file byte for byte::

  SIGNOFF PASS huron_bge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 16 chains, 1300 bits each
  XCHECK PASS
  SLVT PASS: 6.54% of cells are SLVT, limit 35.00%
  IDLE POWER full 92.10 mW, idle 9.08 mW, ratio 9.9 % limit 15 % PASS

func setup +4.7 ps, hold +5.0 ps, 70,369 cells placed, 599,240 um of wire,
88.9 mW. Each own check also failed on its bad input, and the clock report
met every target.

The ECO
-------

``eco/cone.py`` gave the same patch as eco_r2's trials 3 and 4 (149 gates,
proved in two rounds). The functional stage buffered 7 released nets for the
added loads, and repair reached the placement timing of trial 4. The detailed
route then stopped once at a pin without access::

  ECO: 0 released cells resized or moved, 357 nets to route
  ECO: route attempt 1 stopped at u_counters.base_groups_below\[1\]$_SDFFE_PP1P_/SE, wires of net9661 removed
  ECO: detailed route ended with 155 markers
  [ERROR FLW-0075] 155 router markers after the ECO route

The second attempt, with the scan enable net net9661 to route as well, ended
with 155 markers: 75 end-of-line keep-out, 38 shorts, 21 end-of-line spacing,
17 metal spacing and 4 cut spacing. Almost all lie on M2 in two spots, near
(128 to 136, 128 to 136) um and (164 to 176, 116 to 132) um, beside the CSR and
the completion FIFO. The buffer net for the most loaded released net
(``eco_isolate_net17743``) is in 18 of them.

Neither effect showed in eco_r2's trials 1 and 2, which placed each new cell
against its neighbours and routed to 0 markers. This run was the first to
leave two free sites beside each new cell, and the first to route the
isolating buffers and the area-mapped patch. ``make eco-signoff`` then
started the functional stage again, which was stopped by hand, since its
inputs were unchanged.

eco_r2's trial 5 took back the two-site gap and stopped at the same pin,
with 140 markers after the retry. The ECO scripts then went back to eco_r1's
form (968ab16).

Not run: the ECO's sign-off and own checks on this run's database.

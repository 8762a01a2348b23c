cts_t2: frozen outline, tie fan-out and shift guard through the clock tree
=========================================================================

After route_r3, a clean clone at commit a6a7b4d ran from synthesis to the
shift-mode stage on four threads (``make shift-repair``), to see that the
fixes made after route_r3 run through the stages they touch. Nothing was
routed.

* Floorplan: die 219.942 x 138.24 um, core 217.78 x 136.08 um; the floorplan
  check passed (aspect 1.600, placed utilization 55.0%).
* Repair: 20 TIELO and 271 TIEHI cells placed beside their loads; slow setup
  +36.3 ps on core_clk after repair.
* Clock tree: after repair slow setup +1.3 ps, hold +6.0 ps slow and +5.0 ps
  fast.
* Shift-mode stage: 199 hold misses at the fast corner (worst -67.7 ps) before
  repair, none after; the guard put delay buffers in front of 22 reset and
  synchronizer pins.

Not run: routing, the ECO, sign-off. The hold into ``u_sync_free`` that
route_r3's sign-off found is outside the flow's shift view, as its record
says.

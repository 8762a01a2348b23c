--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -520,7 +520,7 @@
      - ``ID``
      - RO
      - cfg
-     - 0x42470003
+     - 0x42470004
      -
    * - 0x004
      - ``CONTROL``
@@ -541,7 +541,7 @@
      - core
      - 0
      - bit 0 ``ZERO_LENGTH``, bit 1 ``STRAY_LINE``, bit 2
-       ``COUNTER_UNDERFLOW``
+       ``COUNTER_UNDERFLOW``, bit 3 ``EVENT_LOST``
    * - 0x010
      - ``DRAIN_CYCLES``
      - RW
@@ -657,6 +657,110 @@
 ``ID`` reads 0x42470003. Its ports, pins and timing budgets are release 1.1's.
 
 
+Changes in release 2.1
+======================
+
+Release 2.1 is a functional change to release 2.0, made in the metal layers of
+its layout. Its ports, pins and timing budgets are release 2.0's.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 39 39
+
+   * - Item
+     - Release 2.0
+     - Release 2.1
+   * - ``ID``
+     - 0x42470003
+     - 0x42470004
+   * - ``ERROR``
+     - bits 2:0
+     - also bit 3 ``EVENT_LOST``
+
+``EVENT_LOST`` is set when a tile reset discards at least one completion
+event, so that software can tell a lost completion from one that never came.
+Like the other ``ERROR`` bits it is RW1C on the core side, ``core_rst_n``
+clears it, and a set in the same cycle as a write of 1 wins. A tile reset
+alone does not clear it. Since ``ERROR`` answers SLVERR during the recovery,
+software reads the bit once ``STATUS.CORE_READY`` is set again.
+
+The core side decides on core_clk edges, counted from the first edge after
+``tile_rst_n`` falls as edge 1. Its reset synchronizers show the reset to the
+core side from edge 2, and the completion FIFO takes no event after edge 2.
+A fall just ahead of edge 1 can leave a synchronizer to resolve one edge
+late, and every edge below then moves by one.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 34 26
+
+   * - Event discarded
+     - Seen by the core side
+     - ``EVENT_LOST`` set at
+   * - an event in the completion FIFO that the tile has not taken
+     - between edges 2 and 3, through the FIFO's read pointer synchronizer
+     - edge 3
+   * - a pending-event bit, or the event waiting to enter the FIFO
+     - in the cycle that starts the sweep at the end of the recovery
+     - the edge that starts the sweep
+   * - a decrement that reaches zero from edge 3 until the core side is ready
+       again
+     - in the counter loop's write stage
+     - the edge that writes the counter
+
+A tile reset that discards nothing leaves ``EVENT_LOST`` clear. That is the
+case when the FIFO is empty between edges 2 and 3, no pending bit is set when
+the sweep starts, and no counter reaches zero during the recovery. Lines that
+are still outstanding set the bit only if their counter reaches zero.
+
+Loss that meets something else
+------------------------------
+
+Event taken by the tile as the reset arrives
+   ``tile_cpl_valid`` falls within 2 ``tile_clk`` edges after ``tile_rst_n``
+   (Resets at the ports), so the tile can still take an event at those
+   edges. An event taken before the fall has reached the core side's read
+   pointer by edge 2 and does not count. From one ``core_clk`` period before
+   the fall until ``tile_cpl_valid`` falls, the order is free: the core side
+   may not see the take by edge 2, and software must accept
+   ``EVENT_LOST`` with that event delivered.
+
+Event entering the FIFO as the reset arrives
+   An event written into the FIFO at edge 2 or earlier counts as held in the
+   FIFO. One that is ready later stays in the pending map and counts at the
+   sweep. Either way the bit is set.
+
+Zero reached as the reset arrives
+   A decrement that reaches zero before edge 3 sets its pending bit, which
+   counts at the sweep. From edge 3 the zero counts at once.
+
+Second tile reset during the recovery or the sweep
+   The FIFO is empty by then. Pending bits left by the first reset count once,
+   at the first sweep that starts after them, which is the sweep that a
+   second reset during the sweep interrupts. The second reset adds only the
+   zeros reached in its own recovery.
+
+Tile reset and core reset
+   A tile reset that falls during a core reset, together with one, or shortly
+   before one, ends with ``EVENT_LOST`` clear, because ``core_rst_n`` clears
+   the bit. If the two synchronizers resolve one edge apart, the bit can be
+   set for one cycle before the clear, which no access can see, since core
+   registers answer SLVERR then. A tile reset during the sweep after a core
+   reset finds nothing to discard.
+
+Write of 1 to ``ERROR`` during a tile reset
+   A write of 1 that the core takes at edge 3, or at the edge of another set,
+   leaves the bit set. A write that is under way when the tile reset arrives
+   can be taken before or after edge 3 (Register access and the core leaving
+   ready), so the order is free and the bit can end clear. The write then
+   ends with SLVERR if ``STATUS.CORE_READY`` has fallen by the time it
+   completes.
+
+Read of ``ERROR`` in the cycle of a set
+   The read returns the value before the set (Register read and a change of
+   the value).
+
+
 Requests that meet
 ==================
 

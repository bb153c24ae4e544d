Flat timing across the hierarchy
================================

flow/flat_timing.tcl links the top's routed netlist with the partition's,
reads the top's parasitics and the partition's once for each of the eight
copies (``read_spef -path``), and times each mode at each corner in a session
of its own, through the pins of each kind of exchange. Run 1 used the top
routed on the partition views of the first routed partition and that same
partition's netlist and parasitics (the layout of its second sign-off run).

.. list-table:: Worst slack in ps, run 1
   :header-rows: 1

   * - Paths through
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
   * - input wrap (``u_part0/ovl_in``)
     - 96.0
     - 336.9
     - 437.1
     - 159.9
   * - input hops
     - 667.1
     - 28.3
     - 762.0
     - 5.2
   * - read wrap (``u_part7/rdx_in_data``)
     - -3.4
     - 497.4
     - 279.7
     - 310.5
   * - read hops
     - 608.0
     - 65.9
     - 758.3
     - 12.4
   * - offset
     - 74.4
     - 146.5
     - 356.8
     - 69.7
   * - detector weights
     - 67.1
     - 165.3
     - 344.9
     - 85.3
   * - reset
     - 83.5
     - 171.0
     - 344.6
     - 85.9
   * - detector errors
     - 623.5
     - 91.8
     - 745.9
     - 51.3
   * - sample inputs
     - 124.3
     - -12.3
     - 302.0
     - -25.2
   * - sample outputs
     - 165.1
     - 92.6
     - 353.8
     - 43.0

The shift mode gives the same hold figures (sample inputs -12.6 ps at SS and
-25.0 ps at FF) and no setup below 5.5 ns.

Two paths miss. The read wrap's wire came out at 659 ps pin to pin, against
the 580 ps that the budgets now leave it, and misses setup by 3.4 ps at SS.
The sample inputs miss hold by up to 25 ps at FF: the top's own timing, read
through the partition views, had them passing, but those views were written
without wire parasitics (the timer saw none after extraction), so they gave
the partition's clock latency about 50 ps short, and the top balanced its
tree against that. The partition's views are being rewritten with
parasitics, which moves the balance point, and the read wrap needs its
repeaters sized for the 580 ps budget.

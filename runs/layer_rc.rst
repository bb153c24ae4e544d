Layer RC tables
===============

The timing set-up of each level sources its own table of unit wire resistance
and capacitance per signal layer and resistance per via cut
(``flow/layer_rc_tracker_part.tcl`` and ``flow/layer_rc_tracker.tcl``), in
place of the platform's ``setRC.tcl``. Both tables are written by
``flow/layer_rc.py`` (``make layer-rc-table``) and checked against OpenRCX by
``make layer-rc``. Run 1 used the routed partition of commit 374cdea and the
routed top of commit 3f2a2b2.

Extraction
----------

``flow/layer_rc.tcl`` reads the routed DEF of a level into OpenROAD and
extracts it with OpenRCX, the platform's ``rcx_patterns.rules`` and the cut
resistances of the platform's ``setRC.tcl``, because the technology LEF gives
the cuts none. This is the extraction that sign-off runs. On the partition its
totals agree with the SPEF of the partition's sign-off run to the last digit
(7.14 Mohm and 16.75 pF over 32,377 nets).

The router's own extraction, which the flow uses for the repair on routed
wires and for ``final.spef``, is not OpenRCX. Against OpenRCX it gives 2% more
resistance and 11% more capacitance on the partition (18.53 pF against
16.75 pF), and 6% more on the top (41.85 pF against 39.35 pF). The correlation
therefore runs OpenROAD on the DEF.

Fit
---

For each net the DEF gives the routed length on each layer and the number of
vias on each cut, and the SPEF gives the total resistance and the total
capacitance, ground and coupling together. Clock nets on the nondefault rule
are left out. Resistance is additive over wires and vias, so least squares
over all nets gives each layer's unit resistance and each cut's resistance.
The estimate carries no via or pin capacitance, so a layer's unit capacitance
is chosen such that the estimated capacitance of the nets that run mostly on
that layer equals OpenRCX's total for them. That is one linear equation per
layer.

The check groups the nets of a level by the layer that carries most of their
length and compares the summed estimate of each group (the table's values
times the lengths, plus the via resistance) with OpenRCX's sum. A layer passes
when its error stays within 5% by two standard errors, and fails when it is
beyond 5% by two standard errors. In between, or with fewer than 30 nets, the
layer fails as undecided.

Results
-------

.. list-table:: Run 1, each level against its own table
   :header-rows: 1

   * - Level
     - Layer
     - Nets
     - R (ohm/um)
     - C (fF/um)
     - R error
     - C error
   * - partition
     - M2
     - 3725
     - 29.84
     - 0.1538
     - 0.1%
     - 0.0%
   * - partition
     - M3
     - 9394
     - 31.29
     - 0.1280
     - 0.0%
     - 0.0%
   * - partition
     - M4
     - 2027
     - 18.03
     - 0.1386
     - 0.1%
     - 0.0%
   * - partition
     - M5
     - 1459
     - 18.99
     - 0.1321
     - 0.0%
     - 0.0%
   * - partition
     - M6
     - 334
     - 11.90
     - 0.1340
     - 0.0%
     - 0.0%
   * - top
     - M2
     - 2081
     - 29.71
     - 0.1425
     - 0.0%
     - 0.0%
   * - top
     - M3
     - 7386
     - 31.29
     - 0.1204
     - 0.0%
     - 0.0%
   * - top
     - M4
     - 2277
     - 18.03
     - 0.1260
     - 0.0%
     - 0.0%
   * - top
     - M5
     - 2470
     - 18.98
     - 0.1315
     - 0.0%
     - 0.0%
   * - top
     - M6
     - 814
     - 11.87
     - 0.2563
     - 0.0%
     - 0.0%
   * - top
     - M7
     - 220
     - 12.51
     - 0.0913
     - 0.0%
     - 0.0%

Via resistance came out at 17.6 to 17.8 ohm on V1 to V3, 12.2 ohm on V4 and
V5, and 8.6 ohm on V6. The standard error of a group's capacitance was 0.2%
to 1.0%.

The errors above are those of the run the tables were fitted to, so they only
show that the fit is exact. To see how the tables carry over to other nets,
each level's nets were split in two by a hash of the net name, the tables
fitted to one half and checked on the other (``--holdout``). Every layer
stayed within 3.0% in capacitance and 0.1% in resistance. Two layers of the
top were judged undecided on half the nets: M2 at -3.0% with a standard error
of 1.0%, and M7 at +2.6% with 1.4% (108 nets). The check on the next clean
build is the real test of the tables.

.. list-table:: Capacitance error of the estimate against OpenRCX, run 1
   :header-rows: 1

   * - Layer
     - Partition, platform table
     - Partition, own table
     - Top, platform table
     - Top, own table
   * - M2
     - +21.2%
     - 0.0%
     - +32.4%
     - 0.0%
   * - M3
     - +22.8%
     - 0.0%
     - +30.8%
     - 0.0%
   * - M4
     - +30.6%
     - 0.0%
     - +46.0%
     - 0.0%
   * - M5
     - +29.2%
     - 0.0%
     - +32.1%
     - 0.0%
   * - M6
     - +30.1%
     - 0.0%
     - -20.7%
     - 0.0%
   * - M7
     -
     -
     - +4.8%
     - 0.0%

With the platform's table the check fails on 17 counts and exits 1, as it
should. The resistance of M2 was then 14.4% high on the partition and 23.9%
on the top:

.. code-block:: text

   layer_rc: FAIL tracker_part M2: estimated R off by +14.4%
   layer_rc: FAIL tracker_part M2: estimated C off by +21.2%
   layer_rc: FAIL tracker M6: estimated C off by -20.7%
   layer_rc: FAIL tracker M7: estimated C off by +4.8% with a standard error of 1.1%, too loose to judge

One table for both levels does not hold. Fitted to both, it left the
partition's M6 at +14.6% and the top's M6 at -21.1%. The top's M6 carries the
97 wrap chains side by side in the 4.32 um channels, so its capacitance per
micron is almost twice the partition's, while its M7 is sparse.

Not covered
-----------

M1 carries no routed length and has no line in the tables, and M8 and M9 hold
only power (the top's final step gives them values of its own). Clock nets
keep ``set_wire_rc -clock -layer M5``, as the clock tree and routing steps
set it. The clock wires themselves were not correlated. The stage margins
(Stage margins, run 1) show that the CTS estimate of the top's clock trunk
was low. Nothing in the flow was rebuilt with the new tables in this run.

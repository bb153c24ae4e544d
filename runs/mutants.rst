Coverage and mutants
====================

``signoff run signoff/tracker.toml --only mutants,coverage`` at commit
d567e9a, with the ten bench runs. Both checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - lines_percent
     - 98.2
     - 90
   * - branches_percent
     - 96.7
     - 90
   * - mutants_percent (30 drawn over all modules)
     - 100
     - 85
   * - control_mutants_percent (20 drawn in control logic)
     - 90
     - 70

The two control mutants that survived were examined by hand. Neither can be
seen at the ports, so no test can catch them:

* Mutant 101 inverts bit 1 of the pointer increment in the partition's delay
  line. The pointer then runs 0, 3, 6, 5, 4, 7, 10 and so on, which still
  visits all 64 addresses in a cycle of 64 and places address a-4 exactly four
  steps before address a everywhere, so every word is still read 60 cycles
  after it is written, and the fill flag still sets at pointer 60 after 60
  steps.
* Mutant 104 holds ``apb_pready`` at 0 in the branch that answers a transfer,
  where its old value is always 0 (the branch is taken only while
  ``apb_pready`` is low), so the register loads the same value.

The tool could not prove either within its time limit, so both stay counted
as survivors.

Partition
---------

The partition is tested where it stands, by the top's bench. Its first CI
run gave only the workload run to its bench and caught 24 of 30 mutants
(80%, against 85%). The survivors sat in the X+Y detector, which the reset
weights (3, 2, 0) leave unused, in the valid gating of the detectors and in
the interpolators' saturation, which the workload's signal level never
reaches. The partition's bench now runs all ten cases, and the ``sets`` case
switches to weights (1, 0, 2), so the X+Y detector feeds the window there.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - workload only
     - 24 of 30 (80%)
     - not reached
   * - ten runs, sets with (1, 0, 2)
     - 30 of 30 (100%)
     - 18 of 20 (90%)

The two control survivors were examined by hand and are not visible at the
ports. Mutant 105 inverts bit 5 of the pointer increment, so the pointer runs
0, 33, 2, 35, 4 and so on, which still reads every address exactly 60 cycles
after writing it. Mutant 95 removes the reset of stage R3's valid, which
reloads from the reset valid of R2 at every edge, so it clears in the first
cycle of any reset longer than one cycle, and the partition's reset always
lasts longer.

Frozen RTL
----------

The partition's sign-off run 7 (ba70585) caught 30 of 30 mutants and 17 of 20
control mutants. Two survivors are the two above under new numbers (106, the
pointer increment, and 96, the reset of stage R3's valid). The third, 108,
removes the reset of ``tone_valid`` in the timing-tone stage. That flag loads
the stage-B word valid at every edge, and stage B is cleared by the same
reset, so the flag is 0 from the second edge of any reset. The accumulators
behind it are held by the reset itself, which takes priority over the flag.
It would differ only after a partition reset of one edge, and the Tracker
interface asks for ``rst_n`` low for at least four edges, so it is not visible
at the ports either. No test was added for it.

The top's sign-off run 3 left two survivors. Mutant 104 inverts bit 1 of the
pointer increment, another form of the pointer mutants above, which still
read every address 60 cycles after writing it. Mutant 26 holds bit 10 of the
square of the X mid sample's I component at 0 in the timing-tone stage. Only a
sample of -32 sets that bit, and no case drove a tone whose sign hung on it.
The ``apb_errors`` case now drives X.I between +31 and -31 with mid samples of
-32 and +31, so the X tone is negative only through the square of -32. With
the mutant applied by hand to rtl/part_tone.sv, that run failed at core edge
190 (``loop_err`` expected 0028, got f5fd); the other runs passed.

Status register ECO
-------------------

The sign-off run of the changed top (``signoff/tracker_status.toml``, working
build of commit 17ed46a) drew its mutants from the patched RTL and caught 30
of 30, and 19 of 20 control mutants. No mutant of that draw fell on a changed
line of ``hub_apb``. The survivor, 104, inverts bit 1 of the partition's
pointer increment and also survives in release 1.1 (above): every SRAM word
is still read 60 edges after it was written.

Two more draws of the mutant check on the patched copy, with seeds 2 and 3,
put mutants on the changed lines (seed 2 mutant 108,
seed 3 mutant 4), and the bench caught both. Seed 2 caught 29 of 30 against
28 of 30 in release 1.1: mutant 22 in ``part_tone`` is now caught by the new
cases. Its survivors, and those of seed 3, also survive in release 1.1: bit
12 of ``on_power_y_t1`` held at 0 (a sign bit that a sum of two squares
never sets), bit 1 of the offset line's pointer inverted (each entry is
still read 21 edges after it is written), and the reset taken out of the
clock-gate enable of offset entries 2 and 3 (the stale value reaches only
outputs that the interface leaves undefined after a core reset).

Thirty-eight mutants written by hand on the changed lines of ``hub_apb``
were each caught by one of the new cases or by the regenerated
``apb_errors`` run.

Steered detectors
-----------------

``signoff run --only coverage,mutants -j 4`` on both levels at commit
cbde3b2, the steered design with the steady-error check starting 147 edges
after a release.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All modules
     - Control logic
   * - Top
     - 397 of 397 (100%)
     - 144 of 144 (100%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - Partition
     - 172 of 172 (100%)
     - 54 of 54 (100%)
     - 30 of 30 (100%), one more proved equivalent
     - 17 of 20 (85%)

The partition's survivors are 96, 106 and 108 above. The top's control
survivor is 104, the pointer increment above. Its other survivor, mutant 26,
sets bit 1 of the reset value of ``negative_t3``, the sign of Y in stage T3
of the steering weights. The terms of T3 reset with it, so the first T4
after a release negates a weight of zero, and the mutant is not visible at
the ports.

Steering in the frame of the common line
----------------------------------------

``make ci-function CI_JOBS=4`` on the tree of commit 0f297c7 (the steering
of 316f034 with cases ``dgd_five_sixteenths``, ``class_change`` and
``small_signal``), and CI (``bash .ci/run``) on a clean clone of commit
15788fb, which adds case ``large_signal``: lock, design, bench, coverage and
mutants pass at both levels, with the same two survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors
   * - Top
     - 100 (control): ``u_part3.detector_valid_d2`` without its reset
   * - Partition
     - 9 (all): bit 4 of a constant of the priority loop of ``line_length``

Mutant 100 takes the reset away from the valid bit of stage D2. During a
reset that bit loads D1's valid, which the reset clears, so from the second
edge of a reset the two agree, and the interface asks for resets of four
edges; it is not visible at the ports for a legal reset.

Mutant 9 inverts bit 4 of one constant of the loop that gives the length of
the largest accumulator, and the report does not say which bit position the
constant belongs to. The operand shift is the length less 16, and at least
0. For the constant 16 (top bit 15) the mutant gives 0 and the same shift of
0. The constants 1 to 15 would give shifts of 1 to 15 where the design gives
0, which case ``small_signal`` (accumulators below 2^15) would show; 17 is
reached by the sum detector's accumulator on the 13-LSB cases, and 18 by
case ``large_signal`` (accumulators up to 181,615). So the mutant is either
the constant 16, which gives the same shift, or one of 19 to 24, which only
accumulators of 2^18 or more reach; no case reaches them, and this stays a
listed weakness of the bench.

The first draw on commit 316f034 left control mutant 108 alive, which sets
bit 6 of the reset value of the class count, so a partition changes class
after 192 frames instead of 256. No case changed class then. Case
``class_change`` (DGD T/4, rotation 45 degrees, 6,500 words) lets every
partition change class, and it catches that mutant, since the weights then
change 64 frames earlier than in the model.

Steering turned over at the weighted tone
-----------------------------------------

The sign-off's mutants in the first full run on build L (commit 56b69ca's
bench) left, besides the two survivors above (now numbered 8 in the
partition and 102 at the top), three mutants of the new class rules alive:
partition 13 (all) and 92 (control), the return term of class 0 stuck at 1
and at 0, and top 92 (control), the first two conditions of class 1 stuck
at 1 in u_part7. Case ``class_return`` was added for them (runs record
Detector steering). In the run of ``make signoff`` at commit 489eda7 on the
same layouts the partition's mutants were 29 of 30 caught (one more proved
equivalent) and 20 of 20 control mutants, with survivor 8, and the top's
30 of 30 and 19 of 20, with survivor 102; both are the survivors described
above.

Tracker interface
=================

The tracker is one synchronous core on ``clk`` with an APB3 register slave on
``apb_pclk``. The two clocks are asynchronous. Each clock domain has its own
active-low reset input, which is synchronized inside the block. Times in this
document count rising edges of the named clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 925.9 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``smp_in_valid``
     - 1
     - in
     - clk
     - The word on ``smp_in_data`` carries samples
   * - ``smp_in_data``
     - 1536
     - in
     - clk
     - 64 lanes of 24 bits, lane j in bits 24j+23 to 24j
   * - ``smp_out_valid``
     - 1
     - out
     - clk
     - ``smp_in_valid`` of the word on ``smp_out_data``
   * - ``smp_out_data``
     - 1536
     - out
     - clk
     - Interpolated lanes, same layout as ``smp_in_data``
   * - ``loop_err``
     - 16
     - out
     - clk
     - Mean detector error of the window, two's complement
   * - ``loop_err_valid``
     - 1
     - out
     - clk
     - The window holds L valid words
   * - ``apb_pclk``
     - 1
     - in
     - 
     - APB clock, 10 ns
   * - ``apb_presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - apb_pclk
     - APB3 transfer control
   * - ``apb_paddr``
     - 8
     - in
     - apb_pclk
     - Byte address
   * - ``apb_pwdata``
     - 32
     - in
     - apb_pclk
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - apb_pclk
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - apb_pclk
     - Transfer completes in this access cycle
   * - ``apb_pslverr``
     - 1
     - out
     - apb_pclk
     - Transfer error, valid with ``apb_pready``
   * - ``scan_en``
     - 1
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 18
     - in
     - 
     - Scan chain inputs
   * - ``scan_out``
     - 18
     - out
     - 
     - Scan chain outputs, 0 while ``scan_en`` is 0

Lane j of a word holds X.I in bits 5:0, X.Q in 11:6, Y.I in 17:12 and Y.Q in
23:18 of its 24 bits, each a 6-bit two's complement number. Even lane 2s is the
on-time sample of symbol s and odd lane 2s+1 the mid sample after it. Lane 63
of a word is followed in time by lane 0 of the next word.

Partition ports
---------------

``tracker_part`` serves lanes 8p to 8p+7 in instance ``u_partp``. It has the
parameter ``DET_SYMBOLS``. Every input except ``clk`` is registered at the pin,
and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset from the hub, active low
   * - ``smp_in_valid``, ``smp_in_data``
     - 1, 192
     - in
     - Own eight lanes of the input word
   * - ``smp_out_valid``, ``smp_out_data``
     - 1, 192
     - out
     - Own eight interpolated lanes
   * - ``ovl_out_valid``, ``ovl_out_data``
     - 1, 48
     - out
     - Stage A valid and own lanes 6 and 7 (lower lane in bits 23:0)
   * - ``ovl_in_valid``, ``ovl_in_data``
     - 1, 48
     - in
     - Lanes 8p-2 and 8p-1 (lower lane in bits 23:0) and their valid, from the left neighbour
   * - ``rdx_out_data``
     - 48
     - out
     - Stage R own lanes 0 and 1 (lower lane in bits 23:0)
   * - ``rdx_in_data``
     - 48
     - in
     - Lanes 8p+8 and 8p+9 (lower lane in bits 23:0), from the right neighbour
   * - ``det_gain``
     - 12
     - in
     - Detector scales wX (3:0), wY (7:4), wS (11:8)
   * - ``det_err``
     - 19
     - out
     - Weighted detector error of the partition's word, two's complement
   * - ``det_valid``
     - 1
     - out
     - Valid of the word whose error is on ``det_err``
   * - ``offset``
     - 7
     - in
     - Sample offset tau
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - Scan chains 2p and 2p+1

Sample port
-----------

A word is sampled at each rising edge of ``clk``. It is accepted when
``smp_in_valid`` is high and the partitions are out of reset, and it is launched
on ``smp_out_data`` exactly 69 edges later with ``smp_out_valid`` high. Every
other cycle has ``smp_out_valid`` low. There is no backpressure, and
``smp_in_data`` is taken in every cycle, valid or not.

``smp_out_data`` carries the interpolation of the sampled words, valid or not.
It is undefined from the edge at which ``rst_n`` is first sampled low until the
first word accepted after the reset is launched, and defined in every cycle
after that. Words sampled during a core reset count as zero.

``loop_err`` and ``loop_err_valid`` change at rising edges of ``clk``.
``loop_err_valid`` is low during a core reset and until the window is filled
again.

Registers
---------

The APB slave is APB3, with 8-bit byte addresses and 32-bit data. Bits not
listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - CTRL
     - 0 bypass
     - 0
     - Bypass forces the offset to zero. A write commits the whole set.
   * - 0x04
     - WINDOW
     - 5:0 L
     - 48
     - Window length, 1 to 48
   * - 0x08
     - GAIN
     - 19:0
     - 0x00959
     - Two's complement gain from the window sum to the offset
   * - 0x0C
     - DET_GAIN
     - 3:0 wX, 7:4 wY, 11:8 wS
     - 0x522
     - Two's complement scales of the X, Y and sum detectors
   * - 0x10
     - STATUS
     - 0 SET_BUSY
     - 1
     - Read only, added in release 1.2. SET_BUSY is 1 while a set is due or
       in flight, and 0 when the core runs the last committed set (see Set
       status).

Each partition scales the DET_GAIN weights by steering weights of its own,
one for each detector, from the projections of the detectors' timing lines
(tone and error) onto the line of X + Y and onto that line turned a quarter
turn (Chenango-TR block plan, section Timing tone and steering). The steering
weights follow the polarization state of the input within about 1,000 valid
words, hold under a common timing offset, and are not visible to software.
They are zero when the core leaves reset and take their values from the
first valid words. Where X and Y each carry one principal state, a partition
follows the state that leads. It changes to the other state only where the
sum detector's cross term calls for it in 256 frames (4,096 edges) in a row,
and changes back once the cross term falls below half of the difference
term for as long. The steering weights of a partition change sign together
midway between two lock points, where the in-phase part of its weighted
detector line, taken with the DET_GAIN weights, changes sign, so a constant
offset of up to nearly a quarter symbol on either side of the lock point is
corrected towards it. Since the weighted line takes the DET_GAIN weights with their signs,
a DET_GAIN write that reverses all three weights turns the steering weights
over within four frames (64 edges) after the core takes it, and the
coefficients and the slope of ``loop_err`` then have the sign they had
before.

A write to WINDOW whose 32-bit data lies outside 1 to 48 is answered with
``apb_pslverr`` and changes nothing. A write to STATUS, whatever its data, is
answered with ``apb_pslverr`` and changes nothing. A read or write of any
address other than the five above is answered with ``apb_pslverr``, reads 0
and changes nothing.
Writes to WINDOW, GAIN and DET_GAIN change only the APB copies. A write to CTRL
changes the APB copy of bypass and commits the set (bypass, WINDOW, GAIN and
DET_GAIN as the APB copies hold them after the write), which is then sent to
the core. Addresses are decoded on all eight bits, so 0x02 and 0x0D are errors.

APB transfers
-------------

``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from registers. At each
rising edge of ``apb_pclk`` while the APB domain is out of reset:

* If ``apb_psel``, ``apb_penable`` and ``apb_pready`` are high, the transfer
  completes at this edge. A write takes effect at this edge, and
  ``apb_pready`` falls.
* Otherwise, if ``apb_psel`` is high and ``apb_pready`` low, the slave
  answers: ``apb_pready`` rises, ``apb_pslverr`` is set for an error, and
  ``apb_prdata`` takes the addressed register for a read (0 for a write or an
  error).

Every transfer therefore completes in its first access cycle and takes two
cycles in all, whatever the state of the core or of the register set
handshake. After a transfer completes, ``apb_pslverr`` and ``apb_prdata`` keep
their values until the next answer. While the APB domain is in reset,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0, so no transfer is
answered until the registers can take it.

Register set handshake
----------------------

The APB side keeps three register sets.

.. list-table::
   :header-rows: 1

   * - Set
     - Loaded
     - Use
   * - APB copies
     - by writes to their registers, and the reset values in the APB reset
     - read back by transfers
   * - committed set
     - from the APB copies by a write to CTRL, and the reset values in the APB reset
     - the only set that is sent
   * - held set
     - from the committed set at a send, with no reset
     - taken by the core

The set crosses with a four-phase handshake on two levels, the request from
the APB side and the acknowledge from the core. Each is 0 in the reset of its
own domain and passes a two-stage synchronizer in the other domain.

1. At an edge at which a send is due and both the request and the
   synchronized acknowledge are low, the APB side loads the held set and
   raises the request.
2. At an edge at which the synchronized request is high and the acknowledge
   low, the core copies the held set and raises the acknowledge.
3. The APB side lowers the request when the synchronized acknowledge is high.
4. The acknowledge follows the synchronized request, and falls.

The held set changes only at a send, so it is stable while the request is high
and whenever the core can take it. The core takes a set only on a rising
synchronized request, and the APB side never raises a request before the
acknowledge of the last one has fallen.

A send is due from a CTRL write until the first send after it, and from the
APB reset until the first send after it. It is also due while the core's set
wanted level, passed through a two-stage synchronizer, is high. The core
raises set wanted in its reset and lowers it at the edge at which it takes a
set. A single send serves every cause that is due at its edge. A send at the
edge at which a CTRL write completes carries the committed set from before the
write, and the write is carried by the next send.

Writes to WINDOW, GAIN and DET_GAIN reach the core only through a later CTRL
write, after a reset of either domain as at any other time. After power-on the
core runs the reset set until the first CTRL write has been sent.

The core copy takes effect as given in the Chenango-TR block plan, section
Register sets in the core.

Set status
----------

STATUS (added in release 1.2) shows software when a committed set has reached
the core. SET_BUSY is 1 while any of the following holds on the APB side:

* a send is due, from a CTRL write or the APB reset until the first send
  after it, or because the synchronized set wanted level is high,
* the request is high,
* the synchronized acknowledge is high.

Each of these is a register or a synchronizer output of the APB domain. A read
returns SET_BUSY as it stood before the edge at which the read is answered.
SET_BUSY therefore stays 1 from a CTRL write until the synchronized
acknowledge of the send that carries the write has fallen, and the core takes
the set while the request is high. A read of 0 means that the core runs the
last committed set, except in the lag after a core reset described below.

The APB reset makes a send due, so the first read after the APB reset returns
1 (the reset value). SET_BUSY falls once the core has taken the reset set and
that handshake has ended.

To change the core's set, software:

1. writes WINDOW, GAIN and DET_GAIN as needed,
2. writes CTRL, which commits the set,
3. reads STATUS until SET_BUSY reads 0.

The core then runs that set. The handshake of a send lasts at least five
edges of ``apb_pclk``, so every read answered within six edges after the CTRL
write completes, or after the last edge at which the APB reset holds the
registers, returns 1. With no other set in flight, the first read that returns
0 is answered at the seventh edge or later.

SET_BUSY follows a core reset only once set wanted has passed its two-stage
synchronizer. The core runs the reset set from the first edge at which the
hub's registers are held in reset, but reads answered at the next two edges
of ``apb_pclk`` can still return 0 if nothing else keeps SET_BUSY at 1. From
the third edge on, SET_BUSY reads 1 until the committed set has been sent and
taken again. A core reset at the end of a handshake gives one such read of 0
at the second edge, when the synchronizer of the acknowledge has already seen
its fall and that of set wanted has not yet seen its rise. Software that polls
STATUS cannot tell this read from the end of a handshake. The logic is kept as
it is, and the Design review lists the lag as ECO-3.

Resets
------

Each reset input passes a two-stage synchronizer in its own domain, for
assertion as for release. The hub's registers take their reset values from the
third edge at which ``rst_n`` is sampled low and the partitions' from the
fifth, so the output valids are low after the fifth edge. The APB registers
take theirs from the third edge at which ``apb_presetn`` is sampled low. Edge 1
is the first rising edge of the domain's clock after the reset input rises. A
reset that is released at edge N holds the registers behind it at that edge,
and they run normally from edge N+1.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - The core clears the pipeline valids, stages A and B, the pointers, the history, the window and the offset, and takes the reset set. Its acknowledge falls and set wanted rises. ``smp_in_valid`` is ignored and ``smp_out_valid`` and ``loop_err_valid`` are low. The APB side runs on and keeps its registers. STATUS reads 1 from the third edge of ``apb_pclk`` after the reset holds the hub until the committed set has been taken again (see Set status).
   * - ``rst_n`` rises
     - The hub's synchronized reset is released at edge 2, so the hub runs from edge 3. If the request is high at edge 3, the core takes the held set there. Otherwise the APB side sends the committed set when it sees set wanted. The partitions' reset is released at edge 4, and the first word accepted is the one sampled at edge 5.
   * - ``apb_presetn`` low
     - The APB copies and the committed set return to their reset values, the request falls, nothing is sent and no transfer is answered. The core keeps its set and runs on. It can still take a set whose request rose before the reset took hold.
   * - ``apb_presetn`` rises
     - The APB domain's synchronized reset is released at edge 2. A transfer whose setup phase is in progress at edge 2 is answered at edge 3 and completes at edge 4. The APB side sends the reset set as soon as the acknowledge of any earlier request has fallen, so the core then runs the set that the registers read back. A STATUS read answered at edge 3 returns 1.

``rst_n`` must stay low for at least four edges of ``clk``, and
``apb_presetn`` must stay low for at least three edges of ``apb_pclk``, in
operation as at power-up. The length of ``rst_n`` needs no relation to
``apb_pclk``, because set wanted holds the core's call for a set until it is
served. At power-up, ``rst_n`` must also stay low until ``apb_presetn`` has
been low for those three edges, so that the core never samples an unreset
request.

Where requests meet
-------------------

* The SRAM ports never meet on one address, because the read address is the
  write address plus 4.
* A write to CTRL while a set is in flight completes at once. Its set is
  committed and sent when the handshake in progress has ended. A set in flight
  keeps the values that it was sent with, and writes to any register leave it
  unchanged.
* A transfer during the APB reset waits, as above.
* A write of WINDOW outside 1 to 48 gets an error and leaves WINDOW unchanged.
* A core reset while a set is in flight is harmless. If the request is still
  high when the hub leaves reset, the core takes that set, which was committed
  and serves set wanted. A CTRL write completed after that send is still due
  and is sent next.
* An APB reset while a set is in flight lowers the request. The core has taken
  the set at the rise of the request, lowers its acknowledge and takes nothing
  more, and the reset set is sent only after the acknowledge has fallen.
  SET_BUSY reads 1 from the first read after the reset until the reset set
  has been taken.
* A STATUS read answered at the edge at which a send is made, the request
  falls or a synchronizer output changes returns the value from before that
  edge, and the next read sees the change. A send keeps SET_BUSY at 1 across
  its edge, from the due send before it and from the request after it.
* A level that changes in the core domain reaches the output of its
  synchronizer at the second edge of ``apb_pclk`` after the change, or at the
  third when the change falls too close to the first. Which read first shows
  it is free within that edge.
* A write to STATUS while a set is in flight is answered with
  ``apb_pslverr`` and leaves the handshake and SET_BUSY unchanged.

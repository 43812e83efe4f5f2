Oropendola-CVA interface
========================

Oropendola-CVA (block ``cva``) computes deformable cross-view attention for tiles of
16 queries. You feed it anchor and query blocks on the query stream, it fetches
feature taps through the NoC bridge, and it returns one BF16 result head for each
query block. Everything that you can see at the ports and registers is specified
here. The arithmetic that turns inputs into results is defined in the
Oropendola-CVA plan, section "Arithmetic", and the reference model follows it
bit for bit.

Ports
-----

All ports except ``axil_*`` are synchronous to ``core_clk`` (1.25 ns). The
AXI4-Lite port is synchronous to ``cfg_clk`` (2.5 ns), which is ``core_clk``
divided by two outside the block, with rising edges aligned.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 10 61

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Engine clock, 800 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register clock, 400 MHz, ``core_clk`` divided by 2
   * - ``core_rst_n``
     - in
     - 1
     -
     - Engine reset, active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - Register reset, active low, asynchronous assertion
   * - ``qry_tvalid``
     - in
     - 1
     - core
     - Query stream beat valid
   * - ``qry_tready``
     - out
     - 1
     - core
     - Query stream ready
   * - ``qry_tlast``
     - in
     - 1
     - core
     - Last beat of a block
   * - ``qry_tuser``
     - in
     - 1
     - core
     - Block kind: 1 for an anchor block, 0 for a query block
   * - ``qry_tdata``
     - in
     - 256
     - core
     - Beat data
   * - ``tap_valid``
     - out
     - 1
     - core
     - Tap request valid
   * - ``tap_ready``
     - in
     - 1
     - core
     - Tap request accepted by the bridge
   * - ``tap_addr``
     - out
     - 128
     - core
     - Four 32-bit byte addresses, tap 00 in bits 31:0, tap 10 in 63:32, tap 01 in 95:64, tap 11 in 127:96
   * - ``feat_valid``
     - in
     - 1
     - core
     - Feature beat valid
   * - ``feat_data``
     - in
     - 256
     - core
     - Feature beat data
   * - ``feat_credit``
     - out
     - 1
     - core
     - One credit for one feature beat, a pulse each cycle
   * - ``res_tvalid``
     - out
     - 1
     - core
     - Result beat valid
   * - ``res_tready``
     - in
     - 1
     - core
     - Result beat accepted
   * - ``res_tlast``
     - out
     - 1
     - core
     - Last beat of a result head
   * - ``res_tdata``
     - out
     - 256
     - core
     - Result beat data, 16 BF16 values
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - both
     -
     - cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb`` honoured outside the calibration window, no ``prot`` signals
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, which bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every stream and AXI4-Lite channel follows the AXI valid and ready rules. A beat
or request is transferred in a cycle where valid and ready are both 1 at the
rising edge, and a source never withdraws valid or changes data before the
transfer. The block's outputs obey this toward any pattern of ready, including
a ready that toggles every cycle.

Query stream
------------

The query stream carries tiles. A tile is one anchor block followed by one
query block for each head of the tile (the register ``HEADS``). Each block ends
with ``qry_tlast`` on its last beat.

.. list-table::
   :header-rows: 1

   * - Block
     - ``qry_tuser``
     - Beats
     - Contents
   * - Anchor block
     - 1
     - 16
     - Beat *i* carries anchors 4\ *i* to 4\ *i* + 3, anchor 4\ *i* + *j* in bits 64\ *j* + 63 to 64\ *j*
   * - Query block
     - 0
     - 32
     - Beat 2\ *q* carries channels 0 to 31 of query *q*, beat 2\ *q* + 1 channels 32 to 63, channel *c* in byte *c* mod 32

An anchor word has *x* in bits 15:0, *y* in bits 31:16 and *z* in bits 47:32,
each a signed 16-bit value in units of 1/256 m. Bits 63:48 are ignored. Anchor
*a* of a tile is anchor point *a* mod 4 of query *a* / 4. A query channel is a
signed 8-bit value.

The block checker accepts each beat and checks every block:

* The first beat of a block must be of the kind that is expected. After a core
  reset, after an error and after the last query block of a tile, an anchor
  block is expected. After an anchor block, ``HEADS`` query blocks are expected.
* ``qry_tuser`` must be the same on every beat of a block.
* ``qry_tlast`` must be 1 on the last beat (16 or 32) and 0 on all others.

On a violation the checker sets ``STATUS.FRAME_ERR`` and drops beats up to and
including the next beat with ``qry_tlast`` = 1. A beat with ``qry_tlast`` = 1
that arrives early is the last dropped beat. After the drop it expects an anchor
block. A dropped block produces nothing. A tile whose anchor block is dropped never
runs and issues no tap request, and it is no longer in flight from the beat
that breaks the block. If a dropped query block belongs to a tile
that has started, the tile is aborted. The heads whose query blocks were
complete produce their results, and the head of the dropped block and all later
heads of that tile produce none. Tap requests already accepted for an aborted
head are served in full (every credit is still sent), and their data is
discarded. The aborted head offers no new tap request later than the fifth
``core_clk`` edge after the one that takes the breaking beat.

``qry_tready`` is held low in these cases only:

* While ``core_rst_n`` is asserted and until the engine leaves reset.
* For the cycle after each beat that is taken, in which the beat is checked.
  A dropped block is therefore taken at one beat every two cycles.
* At the first beat of a block where an anchor block is expected, while
  ``CTRL.ENABLE`` is 0 or the next anchor half is in use. From release 2.0.1
  also while ``STOP_ON_ERR`` is 1 and a dropped block's flag is up, so that the
  first beat of an anchor block is refused at the third and fourth
  ``core_clk`` edges after the edge that takes the breaking beat, even where
  ``ENABLE`` still reads 1.
* At the first beat of a block where a query block is expected, while the next
  query bank is not free.
* While the previous beat is still being written to memory (8 cycles for a
  query beat and 4 for an anchor beat, from the cycle after it is taken, so
  query beats are taken at most every 9 cycles and anchor beats every 5).
* For one cycle when the projection unit reads the anchor memory in the same
  cycle as a pending anchor write (the read wins).

A half is in use from its anchor block until the last head of its tile has
been projected. An aborted tile keeps its half until every head before its
aborted head has started its score pass and its accepted requests have
delivered their last beats.

Tiles and heads
---------------

A tile is taken in (it starts) at the first beat of its anchor block. At that
moment the engine takes its own copy of the configuration registers
(``HEADS``, ``CAMERAS``, ``SCALE``, ``HEAD_STRIDE`` and the four ``LEVEL``
registers), and the whole tile is processed with that copy, however the
registers change later. ``CTRL.ENABLE`` is sampled at the same moment, so
clearing it lets the tiles in flight finish and stops the next one. A ``CTRL``
write that takes effect at a ``cfg_clk`` edge decides the first anchor beat
offered at the next ``core_clk`` edge.

Heads are processed in stream order. For every head the engine projects the 64
anchors, requests the feature taps of the 256 samples, forms 4,096 scores and
emits one result head of 64 beats. Results come out in the order of the query
blocks.

Tap requests and feature beats
------------------------------

Sample *k* (0 to 255) of a head belongs to anchor *k* / 4 and feature level
*k* mod 4. The engine issues one tap request for each sample that lands in a
camera, in ascending *k*, and no request for one that lands in none. Each
request carries four byte addresses (Oropendola-CVA plan, section "Arithmetic").

The bridge answers every request with 16 feature beats, in request order. The
beats of one request are tap-major (tap 00, 10, 01, 11), and within a tap they
are key channels 0 to 31, key channels 32 to 63, value channels 0 to 31 and
value channels 32 to 63. Channel *c* of a beat is byte *c* mod 32 of
``feat_data``, a signed 8-bit value.

Feature beats are paced by credits. The bridge starts with no credits after
``core_rst_n``, and may send one beat for each ``feat_credit`` pulse it has
received. The engine sends exactly 16 credits for each request that the bridge
has accepted, never before the request is accepted and never before the engine
can store the beats. It never has more than 16 accepted requests whose last
beat has not arrived.

The bridge must meet these bounds, which the head cycle count depends on:

* It fetches the data of every accepted request without waiting for credits
  and holds it, so it must buffer 16 requests (256 beats, 8 KB).
* The data of a request is held no later than 224 cycles after the request is
  accepted.
* A beat whose data is held is sent no later than 4 cycles after the credit
  that admits it.

Result stream
-------------

Each result head has 64 beats, four for each query in query order. Beat 4\ *q*
+ *j* holds channels 16\ *j* to 16\ *j* + 15 of query *q*, channel 16\ *j* +
*i* as a BF16 value in bits 16\ *i* + 15 to 16\ *i*. ``res_tlast`` is 1 on
beat 63. A query that has no valid key gives +0.0 on every channel.
Backpressure on ``res_tready`` stalls the engine only at the start of a query
sweep, never in the middle of one.

Registers
---------

Registers are 32 bits wide on the AXI4-Lite port. The port takes one write and
one read at a time, and raises each response at the ``cfg_clk`` edge after the
one that takes the last of its address and data. Address bits 1:0 are
ignored, so an access addresses the whole word that holds it. Reads of unused
bits return 0. Writes honour ``axil_wstrb``, except in the calibration window.
Writes to read-only registers are ignored and
return OKAY. Accesses to addresses not listed return SLVERR, and reads of them
return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - * bit 0 ``ENABLE``, new tiles may start
       * bit 1 ``STOP_ON_ERR``, a dropped block clears ``ENABLE`` (release 2.0.1)
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x1
     - * bit 0 ``IDLE`` (RO), no tile in flight
       * bit 1 ``FRAME_ERR`` (W1C), a block was dropped
       * bit 2 ``CALIB_ERR`` (W1C), a calibration write was refused
       * bit 3 ``LEVEL_ERR`` (W1C), a ``LEVEL`` write was refused (release 1.1)
   * - 0x008
     - ``LANES``
     - RO
     - LANES
     - bits 7:0, the number of MAC lanes (16 or 32)
   * - 0x00C
     - ``HEADS``
     - RW
     - 0
     - bits 2:0, heads per tile minus 1 (1 to 8 heads)
   * - 0x010
     - ``CAMERAS``
     - RW
     - 0
     - bits 2:0, cameras minus 1 (1 to 8 cameras)
   * - 0x014
     - ``SCALE``
     - RW
     - 0x40
     - bits 7:0, softmax scale in 1/1024 of a power of two per score unit
   * - 0x018
     - ``HEAD_STRIDE``
     - RW
     - 0
     - bits 31:0, byte distance between the feature maps of consecutive heads
   * - 0x020 + 4\ *l*
     - ``LEVEL``\ *l*
     - RW
     - 0x0001_0001
     - bits 10:0 width and bits 26:16 height of level *l* (0 to 3), in pixels, 1 to 2,047, a size of 0 refused
   * - 0x800 + 8\ *r*
     - ``CALIB_LO``
     - WO
     -
     - low word of calibration row *r* (0 to 63), staged
   * - 0x804 + 8\ *r*
     - ``CALIB_HI``
     - WO
     -
     - high word of calibration row *r*, which commits the row

``IDLE`` is 1 when no tile is in flight, that is, when every started tile has
emitted its last result beat or was aborted and no tap request is outstanding.
An aborted tile is in flight until its complete heads have emitted their
results and its accepted requests have delivered their last beats. ``IDLE``
can also read 0 for up to 32 ``core_clk`` cycles after the breaking beat, and
until the sixth ``core_clk`` edge after the one that takes the last beat of the
aborted tile's requests. A read returns ``IDLE`` as it stood one or two
``core_clk`` cycles before the edge that raises ``axil_rvalid``, and a
calibration write is judged on ``IDLE`` as it stood then. ``IDLE`` is also 1
while the engine is in reset.

Level sizes
~~~~~~~~~~~

A level size of 0 is refused from release 1.1 on. The strobed bytes of a write
to ``LEVEL``\ *l* are first merged with the old value, and the merged word is
checked. If its width (bits 10:0) or its height (bits 26:16) is 0, the write
returns SLVERR, sets ``LEVEL_ERR`` and leaves ``LEVEL``\ *l* as it was. Bits
15:11 and 31:27 are not stored and play no part, so a written width of 0x800
counts as 0. Because a ``LEVEL`` register resets to a width and height of 1
and a refused write changes nothing, it never holds a size of 0. Unlike a
calibration write, a ``LEVEL`` write is accepted while ``CTRL.ENABLE`` is 1 or a
tile is in flight, and it is refused for a size of 0 only.

Release 1.0.1 has no such check. It takes the write with OKAY and stores the 0,
bit 3 of ``STATUS`` reads 0, and the results of a tile that uses that level are
not defined.

Calibration table
~~~~~~~~~~~~~~~~~

The table holds the camera matrices and the feature-level base addresses, one
64-bit row per entry.

.. list-table::
   :header-rows: 1

   * - Rows
     - Contents
   * - 3\ *c* + *i* (camera *c* = 0 to 7, *i* = 0 to 2)
     - Row *i* of the 3 x 4 projection matrix of camera *c*, entry *j* (signed 16 bits) in bits 16\ *j* + 15 to 16\ *j*
   * - 24 + 2\ *c* + *h* (*h* = 0, 1)
     - Base byte addresses of camera *c*: level 2\ *h* in bits 31:0 and level 2\ *h* + 1 in bits 63:32
   * - 40 to 63
     - Unused

A write to ``CALIB_LO`` of any row stores the word in a staging register. A
write to ``CALIB_HI`` of row *r* writes row *r* with the high word and the
staged low word. Writes to the window are accepted only with all four strobes
set, while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1. Any other write to
the window returns SLVERR, sets ``CALIB_ERR`` and changes nothing, the staging
register included. The table cannot be read on this side, so a row is always
written whole. The
window is write-only, and reads return 0 with SLVERR. The table is not cleared by
either reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Calibration write and projection read
     - Cannot meet, because writes are refused while a tile is in flight.
   * - Anchor write and projection read of the anchor memory
     - The projection read wins, and ``qry_tready`` is low for that cycle. Each
       tile has its own half of the memory, so a write never changes the anchors
       of a tile in flight.
   * - Query block and query banks
     - Query blocks fill the two banks alternately, starting with bank 0 after a
       core reset. A bank is free again when the score pass of its head ends. A
       dropped block leaves its bank free, and the next query block takes that
       bank.
   * - Register write and tile start in the same cycle
     - The tile takes the register values from before the write.
   * - Refused ``LEVEL`` write and tile start in the same cycle
     - The tile takes the old value of ``LEVEL``\ *l*, which is also the value
       after the write.
   * - Refused ``LEVEL`` write while a tile is in flight
     - The write is refused as at any other time. The tile runs with the copy
       that it took at the first beat of its anchor block, and the next tile
       takes ``LEVEL``\ *l* as it stands at its own first anchor beat, so neither
       ever sees the refused size.
   * - Refused ``LEVEL`` write and a write of 1 to ``STATUS`` bit 3
     - Cannot fall in one cycle, because the port completes one write at a
       time. They take effect in the order of their responses. A clear after the
       refused write leaves ``LEVEL_ERR`` at 0, and a refused write after the
       clear sets it to 1 again.
   * - Refused ``LEVEL`` write and a dropped block
     - Independent. ``FRAME_ERR`` and ``LEVEL_ERR`` are set together if both
       fall in one cycle.
   * - Refused ``LEVEL`` write and a read of ``LEVEL``\ *l* or ``STATUS``
     - A read whose ``axil_rvalid`` rises in the cycle where the refused write's
       ``axil_bvalid`` rises returns ``LEVEL_ERR`` from before the write. A later
       read returns 1 until a write clears it. Every read of ``LEVEL``\ *l*
       returns the old value.
   * - ``LEVEL`` write with some strobes low
     - The check applies to the merged word. With ``LEVEL``\ *l* at width
       0x100, a write of 0 to byte 0 alone is taken (width 0x100), and a write of
       0 to byte 1 alone is refused (width 0). A write with every strobe low is
       taken with OKAY and changes nothing.
   * - Refused ``LEVEL`` write and ``cfg_rst_n``
     - The reset clears ``LEVEL_ERR``, also where a refused write sets it at
       one of the two edges before the registers reset.
   * - ``CTRL.ENABLE`` cleared during a tile
     - The tile and any tile already started finish. No new anchor block is
       accepted until ``ENABLE`` is 1 again.
   * - A dropped block while ``STOP_ON_ERR`` is 1 (release 2.0.1)
     - The ``cfg_clk`` edge that sets ``FRAME_ERR`` also clears ``ENABLE``, also
       where ``FRAME_ERR`` is already set. That is the first rising edge of
       ``cfg_clk`` at least two ``core_clk`` edges after the edge that takes the
       beat that breaks the block. No anchor block is accepted after that
       edge until you write ``ENABLE`` = 1. A block whose first beat is taken
       between the dropped beat and that edge, such as one that follows at once
       after an early ``qry_tlast``, starts and finishes, and so do the tiles in
       flight. With ``STOP_ON_ERR`` at 0, ``ENABLE`` stays as it is.
   * - A stop and a ``CTRL`` write in the same ``cfg_clk`` cycle
     - The stop wins for ``ENABLE``, which is 0 after that edge whatever was
       written. ``STOP_ON_ERR`` takes the written value. The write answers OKAY.
   * - A write that sets ``STOP_ON_ERR`` on the ``cfg_clk`` edge that takes a
       dropped block's flag
     - That edge sees the old 0, so ``ENABLE`` stays 1 and no stop follows. The
       flag is still up for the next ``core_clk`` cycle, so the first beat of an
       anchor block offered in that cycle is refused once and taken later.
   * - A stop and a write of 1 to ``STATUS`` bit 1 in the same cycle
     - ``FRAME_ERR`` is 1 after that edge, because a new dropped block wins over
       the clear, and ``ENABLE`` is cleared.
   * - A stop and a tile start in the same ``cfg_clk`` cycle
     - A tile whose first anchor beat is taken on or before the edge that clears
       ``ENABLE`` starts with the registers from before any write in that cycle
       and finishes. The first beat of the next anchor block is refused.
   * - A stop and ``cfg_rst_n``
     - A block that is dropped while the reset is in progress is not recorded and
       clears nothing. The reset clears ``STOP_ON_ERR`` and ``ENABLE``.
       ``core_rst_n`` leaves both as they are.
   * - Two calibration rows written in one staging
     - Each ``CALIB_HI`` write commits the low word staged last, so you must write
       the low word of a row before its high word.
   * - AXI4-Lite read and write in the same cycle
     - Independent. A read of a register in the cycle of its write returns the
       old value.

Resets
------

The two resets are independent. Each is asserted asynchronously at its port,
which drives that domain's handshake outputs low at once. These are
``qry_tready``, ``tap_valid``, ``feat_credit`` and ``res_tvalid`` for the core,
and ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid`` for cfg. Beyond those outputs the raw reset reaches only the
first stage of the domain's two-stage synchronizer, which both asserts and
releases the reset, so the domain's registers reset together at the third
rising edge of its clock after the assertion. Until that edge the logic behind
each port runs on, and a transfer offered then is taken there even though the
port shows its handshake low. The AXI4-Lite master and the NoC bridge must
therefore drop their valid outputs when the reset asserts, as the AXI rules
require. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Stops the engine and clears all traffic state, which is the tiles in
       flight, outstanding requests, credits, query bank ownership, the block
       checker (which then expects an anchor block) and the result stream.
       Registers and the calibration table keep their values. A block broken
       by a beat taken before the reset asserts is still recorded in
       ``FRAME_ERR`` and, with ``STOP_ON_ERR`` at 1, clears ``ENABLE``. The NoC
       bridge's ends of all four south-edge ports must share this reset.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Returns the registers to their reset values (``ENABLE`` to 0). A write
       takes effect at the edge that raises its ``axil_bvalid``. A write whose
       address and data were taken before the reset asserts can still take
       effect at the first or second edge after the assertion, with its
       response held low. Its register change lasts until the registers reset,
       and a calibration row that it writes stays in the table. No anchor block
       is taken after the registers reset until you write ``ENABLE`` = 1. The
       calibration staging register is not reset, so
       after this reset you must write a row's low word before its high word. A
       frame error whose block ends while the reset is in progress is not
       recorded in ``FRAME_ERR``.
       Tiles in flight finish with their own copy of the configuration. The
       AXI4-Lite master must share this reset.

The minimum length covers the two synchronizer stages and one cycle for the
registers to clear, with one cycle of margin. After a reset is released, the
domain's ready outputs can first be 1 after the third rising edge of its clock,
so the first transfer is taken at the fourth edge at the earliest.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` must be 0. With
``test_mode`` = 1 the reset synchronizers are bypassed, and with ``scan_en`` =
1 every flop except the synchronizer flops shifts along one of the 16 chains
from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes the two clocks.

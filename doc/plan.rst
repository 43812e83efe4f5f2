Oropendola-CVA plan
===================

Oropendola-CVA is the cross-view attention engine of a driver-assist perception
SoC. It takes tiles of 16 queries, each with four 3D anchor points, and one
64-channel INT8 head at a time. For every anchor it finds the camera that sees
it, samples four feature levels there with bilinear taps fetched through the
NoC bridge, scores every query against the 256 samples of the tile, and returns
the softmax-weighted sum of the sample values as BF16. The block is ``cva``, one
flat ASAP7 block at 800 MHz (``core_clk``) with a 400 MHz ``cfg_clk`` for its
AXI4-Lite registers, with about 50,000 cells and 16 SRAM macros.

You will find the ports, registers, stream formats and reset behaviour in the
Oropendola-CVA interface.

Schedule of a head
------------------

A head runs in three phases, because the key and value banks hold one head.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles at 32 lanes
   * - Gather
     - 256 samples of 16 feature beats, one beat a cycle
     - 4,096
   * - Score pass
     - 16 x 256 dot products of 64 channels, 32 channels a cycle
     - 8,192
   * - Sum pass
     - 16 x 256 weighted values of 64 channels, 32 channels a cycle
     - 8,192
   * - Head
     -
     - 20,480

The score and sum passes take 16,384 x 32 / ``LANES`` cycles together, 8,192
x 32 / ``LANES`` each. The goal is at most 20,500 cycles a head in sustained
operation, scaled to 32 lanes, which leaves 20 cycles for the seams between
phases. They are hidden as follows:

* The projection of the next head runs during the sum pass, and its first 16
  tap requests are accepted there. The bridge fetches them at once
  (Oropendola-CVA interface, section "Tap requests and feature beats"), so the
  round trip of up to 224 cycles is hidden.
* The first value write of a sample comes 14 beats after its first beat, so
  credits for the next head start 14 cycles before the sum pass ends.
* A shadow query register is loaded from the query bank while the current
  query runs, and swapped in one cycle.
* A capture register takes the 32 accumulators at the end of each sweep, so
  the normalizer never holds the lanes.
* The score pass writes all 4,096 scores before the sum pass starts, so the sum
  pass never waits for a maximum.

The remaining seams are the start of the score pass after the last key write
and the score pipeline between the passes, about 15 cycles together against
the 14 cycles gained by early credits. The testbench's sustained workload
measures the figure (``FIGURE head_cycles``).

Arithmetic
----------

Every step is integer arithmetic, and the reference model follows it exactly.
``>>>`` is an arithmetic (flooring) right shift, and ``lz(v)`` is the position of
the most significant 1 of a positive *v*.

Reciprocal table
~~~~~~~~~~~~~~~~

Both divisions use one table of 256 unsigned 16-bit entries,
``RECIP[i] = floor((2^24 - 1) / (256 + i))``. To take the reciprocal of a
positive *v*, let *e* = ``lz(v)``, take the 9-bit mantissa *m* = ``v >> (e - 8)``
for *e* >= 8 or ``v << (8 - e)`` otherwise, and read *R* = ``RECIP[m - 256]``.
Then 1/*v* is close to *R* x 2^-(*e* + 16).

Projection
~~~~~~~~~~

Anchor *a* = (*x*, *y*, *z*) is extended to *X* = (*x*, *y*, *z*, 256). For each
camera *c* from 0 to ``CAMERAS``, in order, the engine forms the three 34-bit
signed sums ``s_i = sum_j P_c[i][j] * X[j]`` (*i* = 0, 1, 2), where *P_c* is the
camera's matrix from the calibration table. Let *w* = ``s_2``. The anchor lands
in camera *c* if *w* > 0 and both ``U = (s_0 * R) >>> e`` and
``V = (s_1 * R) >>> e`` lie in 0 to 65,535, where *R* and *e* are those of the
reciprocal of *w*. *U* and *V* are image coordinates in 1/65,536 of the image
width and height. The first camera that passes is taken. If none passes, the
anchor's four samples are invalid.

Sample *k* takes anchor *k* / 4 and level *l* = *k* mod 4, with width *W* and
height *H* from ``LEVEL``\ *l*. Its position in pixels, in 1/256 pixel, is
``X8 = ((U * W) >> 8) - 128`` and ``Y8 = ((V * H) >> 8) - 128``, so pixel
centres sit at half-integer coordinates. Then ``x0 = X8 >>> 8``,
``fx = X8 & 255``, ``y0 = Y8 >>> 8`` and ``fy = Y8 & 255``.

The four taps and their 17-bit weights are:

.. list-table::
   :header-rows: 1

   * - Tap
     - Pixel
     - Weight
   * - 00
     - (*x0*, *y0*)
     - (256 - *fx*) (256 - *fy*)
   * - 10
     - (*x0* + 1, *y0*)
     - *fx* (256 - *fy*)
   * - 01
     - (*x0*, *y0* + 1)
     - (256 - *fx*) *fy*
   * - 11
     - (*x0* + 1, *y0* + 1)
     - *fx* *fy*

A tap outside the map (a coordinate below 0, or *x* >= *W*, or *y* >= *H*) is
clamped into it and its weight is set to 0. Its byte address, modulo 2^32, is
``base[c][l] + h * HEAD_STRIDE + (yt * W + xt) * 128``, where (*xt*, *yt*) is
the clamped pixel and *h* the head within the tile. A pixel holds 128 bytes:
key channels 0 to 63, then value channels 0 to 63.

Bilinear blend
~~~~~~~~~~~~~~

For each channel *c* the key is
``K[c] = (sum_t weight_t * f_t[c] + 32768) >>> 16``, and the value alike, where
*f_t* is the feature byte of tap *t*. The weights sum to 65,536, so the result
always lies within -128 to 127 and needs no saturation. An invalid sample
writes nothing, and its key and value are never used.

Score
~~~~~

``dot = sum_c q[c] * K[c]`` over the 64 channels, and
``S = clamp((dot + 4) >>> 3, -32768, 32767)``, the dot product divided by 8,
rounded half up and saturated to 16 bits. The running maximum *M* of a query
is the largest *S* over its valid keys.

Exponent
~~~~~~~~

For a valid key, ``d = M - S`` (0 to 65,535) and ``t = d * SCALE``. With
``ti = t >> 10`` and ``tf = (t >> 4) & 63``, ``p = EXP[tf] >> ti`` for
*ti* < 12 and 0 otherwise. An invalid key has *p* = 0. The key with the
maximum has *p* = 4,095. ``EXP[f] = floor(4095 * 2^(-f/64) + 0.5)``:

.. code-block:: text

   f  0- 7: 4095 4051 4007 3964 3921 3879 3837 3796
   f  8-15: 3755 3715 3675 3635 3596 3557 3519 3481
   f 16-23: 3443 3406 3370 3333 3297 3262 3227 3192
   f 24-31: 3158 3124 3090 3057 3024 2991 2959 2927
   f 32-39: 2896 2864 2834 2803 2773 2743 2713 2684
   f 40-47: 2655 2627 2598 2570 2543 2515 2488 2461
   f 48-55: 2435 2409 2383 2357 2332 2307 2282 2257
   f 56-63: 2233 2209 2185 2161 2138 2115 2092 2070

Sums
~~~~

The row sum ``L = sum_k p_k`` has 20 bits. Each channel accumulates
``A[c] = sum_k p_k * V_k[c]``, a 28-bit signed value (4,095 x 128 x 256 fits).

Normalization and BF16
~~~~~~~~~~~~~~~~~~~~~~

If *L* = 0 (no valid key), every channel of the query is +0.0 (0x0000).
Otherwise, with *R* and *e* the reciprocal of *L*, ``P = A[c] * R`` (44 bits
signed) and the result is *P* x 2^-(*e* + 16), rounded to BF16:

* *P* = 0 gives 0x0000.
* Otherwise the sign is that of *P*, *n* = ``lz(|P|)`` (at least 15, since
  *R* >= 32,768), the biased exponent is *n* - (*e* + 16) + 127, and the 7-bit
  mantissa is bits *n* - 1 to *n* - 7 of \|\ *P*\ \|.
* The bits below, *n* - 8 to 0, round the mantissa to nearest, ties to even. A
  mantissa that overflows to 128 becomes 0 and raises the exponent by 1.

The result lies within -128 to 127, so no overflow or subnormal value occurs.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cva``
     - top level with the ports, unit instances and memory wrappers
   * - ``cva_cfg``
     - AXI4-Lite slave on ``cfg_clk``, registers, level size check, calibration write port
   * - ``cva_stream_in``
     - block checker, anchor and query writes, tile start and configuration copy
   * - ``cva_project``
     - camera search, reciprocal divide, level scaling, tap addresses and weights, tap requests
   * - ``cva_feat_rx``
     - feature beat register, credit return, 16-entry sample descriptor FIFO
   * - ``cva_bilinear``
     - 32 bilinear lanes, one per channel of a beat, key and value bank writes
   * - ``cva_mac_lane``
     - one MAC lane, with a 13 x 8 signed multiplier, operand and product registers and a 28-bit accumulator
   * - ``cva_score_tree``
     - shadow and current query registers, pipelined adder tree, scaling and saturation to 16 bits, score word packing
   * - ``cva_softmax``
     - running maximum, exponent table, row sums, key-valid vectors
   * - ``cva_normalize``
     - capture register, row-sum reciprocal, scaling, BF16 rounding
   * - ``cva_stream_out``
     - result beats, ``res_tlast`` on the last beat of a head
   * - ``cva_sequencer``
     - phases, head and tile counters, query bank ownership, tile abort
   * - ``cva_reset_sync``
     - reset synchronizer, one for each clock
   * - ``cva_clock_gate``
     - clock gate around the kit's ICG cell, test enable from ``scan_en``
   * - ``cva_sram_*``
     - one wrapper for each macro type

``LANES`` is the sizing parameter. It may be 32 or 16, and at 16 each lane
takes two channels of its group's bank word over two cycles (48 does not divide
the head at the grain of a bank word). It is set to the legal value whose
synthesized logic-cell count, buffers and ties aside, is nearest 50,000. The
first synthesis of the full design gave 61,839 logic cells at 32 lanes and
54,093 at 16, so ``LANES`` is 16 (run record "Lane count from the first
synthesis"). The score and sum passes then take 16,384 cycles each, and a head
about 36,870 cycles, which is 20,486 when scaled to 32 lanes.

Datapath
~~~~~~~~

A key is 64 channels across four banks: bank *b* holds channels 16\ *b* to
16\ *b* + 15 at the key's address. At 32 lanes, even cycles of the score pass
read banks 0 and 1 and odd cycles banks 2 and 3, so each bank set delivers 256
bits a cycle. The current query's 32 matching channels are broadcast from a
512-bit query register. The tree adds the two halves into one score every two
cycles, and four scores of one query are packed into a 64-bit word, because the
macros have no write mask. Score bank *q* / 4 holds query *q* at addresses
64 (*q* mod 4) to 64 (*q* mod 4) + 63, key *k* in word *k* / 4, bits
16 (*k* mod 4) + 15 to 16 (*k* mod 4). No more than 10 cycles pass from the
key-bank read that completes a word to that word's write, and an assertion in
the RTL holds the bound.

In the sum pass the lanes hold channels. For each query and each half of the
channels, 256 keys are swept. The softmax unit reads four scores a word, forms
*p*, and broadcasts it to all lanes, which accumulate *p* times the value
channel. The row sum is accumulated in the first half. After each sweep the
accumulators pass to the normalizer.

Core pipeline
~~~~~~~~~~~~~

The sequencer issues one step of a pass each cycle, and every later stage
follows at a fixed distance from the issue, so the stages need no handshake.
The table gives the cycle after the issue (cycle 0) at whose end each register
loads, and the cycle in which a macro port is driven.

.. list-table::
   :header-rows: 1

   * - Stage
     - Score pass
     - Sum pass
   * - Key bank read, or score bank read every fourth key
     - 0
     - 0
   * - Selected score, *d*, the two halves of *d* x ``SCALE``, *p*
     -
     - 1, 2, 3, 4
   * - Value bank read
     -
     - 4
   * - Lane operands
     - 1
     - 5
   * - Lane product
     - 2
     - 6
   * - Tree (four lanes, then four sums), dot of the key, score
     - 3, 4, 5, 6
     -
   * - Running maximum and score word register
     - 7
     -
   * - Score bank write
     - 8
     -
   * - Lane accumulator
     -
     - 7
   * - Capture for the normalizer
     -
     - 8

A score word is therefore written 8 cycles after the key read that completes
it. At 16 lanes the last step of a key uses the word read one cycle earlier, so
the distance is 9 cycles.

The shadow query register is filled from the query bank in 16 reads while the
current query runs, and it is copied to the current register at the first key
read of the next query. Between the passes the sequencer waits 8 cycles for the
last score word, and after the last sum step 8 cycles for the capture. A sum
sweep starts only when the result stream holds no complete pair of beats, so the
normalizer always finds room for the sweep that has just ended before the next
capture, and ``res_tready`` stalls the engine only at the start of a sweep. With
every sample valid and a bridge that answers at once (data held in the cycle
after a request is accepted, and each beat sent in the cycle after its
credit), a head takes 20,484 cycles
at 32 lanes and 36,868 at 16 lanes in simulation.

The bilinear lanes keep four 25-bit accumulators each, one for each quarter of
a tap (key low, key high, value low, value high), and write a 256-bit quarter
to two banks when the fourth tap's beat of that quarter arrives.

Key-valid vectors
~~~~~~~~~~~~~~~~~

The projection of the next head overlaps the sum pass of the current one, so
the softmax unit keeps two 256-bit key-valid vectors. Projection fills the next
one, which becomes the active one when that head's score pass starts. The
active vector stays unchanged through the head's sum pass.

Tiles, configuration and abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile's configuration copy is taken at the first beat of its anchor block and
travels with the tile: a pending copy while the anchor block and query blocks
arrive, a projection copy while its heads are projected and gathered, and a
score copy for its score and sum passes. The score copy is loaded from the
projection copy, never from the registers, so a tile is projected, scored and
summed with one configuration.

When the block checker drops a query block of a started tile, the tile is
aborted. The heads whose query blocks are complete run to their results. For
the aborted head, the sequencer stops issuing requests, lets the beats of the
accepted ones arrive (every credit is sent), discards them, and releases the
tile's anchor half and query banks. The next tile then starts from the next
anchor block.

Memories
--------

All macros are single-cycle read with a registered output, and read the old
word in a write cycle. Their simulation models are the project's own.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_kbank0..3``
     - ``fakeram_256x128``
     - 16.72 x 84
     - keys, 16 channels a bank, addressed by sample
   * - ``u_vbank0..3``
     - ``fakeram_256x128``
     - 16.72 x 84
     - values, same layout
   * - ``u_sbank0..3``
     - ``fakeram_256x64``
     - 16.72 x 42
     - scores, four 16-bit scores a word
   * - ``u_qbank0..1``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - query ping-pong, one head of 16 x 64 bytes each, query *q* at words 16\ *q* to 16\ *q* + 15
   * - ``u_abank``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - anchors, two tiles of 64 (ping-pong halves)
   * - ``u_calib``
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - calibration table, written on ``cfg_clk``, read on ``core_clk``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - port, west edge
     - 1.25 ns
     - 10 ns
   * - ``cfg_clk``
     - port, west edge, ``core_clk`` divided by 2 outside, rising edges aligned
     - 2.5 ns
     - 10 ns

Paths between the two clocks are timed as synchronous paths of one
``core_clk`` period, with no synchronizers. The divider outside the block
delays ``cfg_clk`` by 50 ps to 150 ps (Oropendola-CVA integration notes). The
SDC takes the middle of that window as the source latency of ``cfg_clk`` and
adds its half width to the uncertainty between the clocks. The ``cfg_clk`` tree
has two levels against the deeper ``core_clk`` tree, so a chain of six BUFx2
at its root delays it until its registers are clocked with the ``core_clk``
registers (within 5 ps at SS and 31 ps at FF on the closing layout).

Only control and handshake state is reset. The reset is synchronous, from each
domain's two-stage synchronizer, which both asserts and releases it, so that
all flops of a domain change on one edge and the kit's scan flops (which have
no asynchronous reset) can replace every flop. The raw reset ports force the
handshake outputs low at once and reach no other logic than each synchronizer's
first stage: the logic behind a port takes transfers on its own registered
ready and valid. In ``test_mode`` the synchronizers are bypassed. The bypass
passes the raw reset through ``test_mode`` in a net that synthesis keeps, so
that no gate merged with it lets the raw reset reach the domain while
``test_mode`` is 0 (releases 2.0.3 and 3.0.1).

The block checker's ready is a register, so it is loaded one edge before the
beat that it admits is taken, while the configuration, ``ENABLE`` among it, is
copied at that edge. The register file therefore gives ``ENABLE`` as it will
stand after its next edge, and a flop that toggles on every ``cfg_clk`` edge.
The stream input compares that flop with a copy taken one ``core_clk`` edge
later, which tells whether the next ``core_clk`` edge is a ``cfg_clk`` edge,
and loads the ready from the value of ``ENABLE`` that the copy will see.

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 by case analysis. The flow's own SDC leaves ``scan_en`` free
so that shift paths get hold repair. Scan is full scan with 16 chains, mux-D
flops swapped in after synthesis and stitched by location after the first
global placement, with ``cfg_clk`` flops on chains of their own.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Period
     - 1,250 ps
     - 800 MHz
   * - Aging on a 1 ns cell path
     - about 50 ps
     - +4% on cell delays at SS
   * - Port register to ``qry_*``, ``res_*`` pin
     - 650 ps
     - 1,250 - 560 (outside) - 40 (uncertainty)
   * - Port register to ``tap_*``, ``feat_*`` pin
     - 710 ps
     - 1,250 - 500 - 40
   * - ``res_tready`` to its load enable
     - 650 ps
     - as the port register, since a registered ready would send a beat twice
   * - ``tap_ready`` to its load enable
     - 710 ps
     - as above
   * - ``axil_*`` to register
     - 1,175 ps
     - 2,500 - 1,250 - 75

The derates of the automotive grade are:

.. list-table::
   :header-rows: 1

   * - Derate
     - SS late
     - SS early
     - FF late
     - FF early
   * - data cells
     - 1.09
     - 0.95
     - 1.05
     - 0.95
   * - clock-tree cells
     - 1.12
     - 0.92
     - 1.08
     - 0.92
   * - nets
     - 1.05
     - 0.95
     - 1.05
     - 0.95
   * - macros (typical view only)
     - 1.14
     - 0.90
     - 1.10
     - 0.90

The data cell derate at SS is the 5% of OCV plus the 4% of aging, and the
clock-tree cells carry another 3%. The macros have a typical view only, so
they carry 10% in place of 5%, and the 4% of aging at SS.

Floorplan
---------

The outline is a 2:1 rectangle with the long edge south. The macros take
15,342 um2 (8 x 1,404.5 + 4 x 702.2 + 2 x 351.1 + 361.2 + 234.1). With about
6,500 um2 of cells and scan, 52% utilization gives a core of about 42,000 um2,
near 290 x 145 um. The core is recomputed from each first synthesis.

Releases 1.0.1 and 1.1 have a die of 311.472 x 156.6 um and a core of
307.152 x 152.28 um, sized by that rule. The SoC now holds this outline, so
release 2.0 takes the same die and core, and is not sized again from its own
synthesis. One more site of core for every 9 um2 or so of cells would move
the die, and with it every south pin.

The eight key and value banks stand in one band along the north edge in two
groups of four. Group A (K0, K2, V0, V2) serves channels 0 to 15 of every bank
word and group B (K1, K3, V1, V3) channels 16 to 31. Each group is two facing
pairs whose pin edges share a channel that opens south. The macros are placed
MX (pins west) and R180 (pins east), so that their clock, enable and address
pins sit at the south mouth of the channel. Under each group sit its 16
bilinear lanes and its half of the MAC lanes (8 at 16 lanes), over the
``feat_data`` bits that they take.
The score banks form a 2 x 2 block at the east end, next to the softmax,
normalizer and result stream, over the ``res_*`` pins. The query banks, anchor
memory and calibration table sit at the west end, beside the registers, the
block checker and the projection unit, over the ``qry_*`` and ``tap_*`` pins
and near the AXI4-Lite pins on the west edge.

The key and value banks take 8 x 16.72 = 134 um of the band, the score block
33 um and the west memories about 25 um, 192 um together, so six channels of
about 12 um fit in 290 um. Rows that narrow get no taps, so the channels are
blocked for placement and carry routing only. The macro-side registers and the
hold buffers of the macro inputs (about five at each input) sit at the channel
mouths.

The south edge carries 907 pins from west to east: ``qry_*`` (260), ``tap_*``
(130), ``feat_*`` (258), ``res_*`` (259), control signals first, then data bits
in ascending order. The west edge carries the AXI4-Lite port, the clocks,
resets and scan.

Placement by unit
~~~~~~~~~~~~~~~~~

``make pictures`` draws the placed layout colored by top-level unit
(``runs/pictures/cva_units.svg``). The placer puts each unit next to the memories
and pins that it reads most:

.. list-table::
   :header-rows: 1

   * - Unit
     - Where it sits
     - Why
   * - configuration registers
     - west end, by the AXI4-Lite pins
     - the registers and the calibration table port face the west edge
   * - stream in, sequencer
     - south-west corner
     - over the ``qry_*`` pins and beside the query banks
   * - projection
     - west half, under the anchor memory and calibration table
     - it reads both every cycle of a projection
   * - feature receiver
     - middle, and along the south edge
     - between the ``feat_*`` pins and the bilinear lanes
   * - bilinear lanes
     - under the key and value banks of both groups
     - each group's lanes write their group's banks
   * - MAC lanes, score tree, normalizer
     - the wide channel between the two bank groups
     - they read the keys and values of both groups
   * - softmax
     - beside the score tree, in two parts
     - one part under the west banks, one beside the score banks
   * - stream out
     - south-east, over the ``res_*`` pins
     - the result stream leaves there

The core below the score banks at the east end stays nearly empty, while the
west and the middle are full. The score path (score tree, softmax, score banks)
is not among the worst paths, so no logic was moved toward the score banks. In
the sign-off timing of the layout its first endpoint (``u_score_tree.quad_sum``)
ranks 82nd at +51 ps of setup slack, against +24 ps for the worst path, and no
softmax or score bank endpoint is among the 400 worst endpoints of ``core_clk``.
The worst paths are the feature buffer read into the bilinear weights, the
``qry_tvalid`` input budget into the tile configuration, and the projection's
multipliers (run record "Closure of the layout").

Spare cells
-----------

Release 2.0 lays out release 1.1's function again with spare cells spread over
the logic. Once the base layers are taped out, a fix can only be made in metal,
from cells that are already on the die. The spares serve no present function.
They count in the placement, power and IR-drop figures, and never toward the
size target.

Mix
~~~

The changes that this design can expect are small control fixes, and the mix
of a group is taken from them:

* a register bit of ``u_cfg`` (a ``STATUS`` flag, a configuration field) with
  its set, clear and read terms
* a decode or compare term (an address, a size or a field of zero), which is a
  NAND2 and NOR2 tree
* a next-state term of the sequencer or the block checker, one AOI or OAI gate
  with an inverter
* a datapath bit (a sign, a rounding or a parity bit), which needs an XOR2 or a
  multiplexer
* a hold fix on a short path, and a new net across the die

Every type is one that the netlist already uses, at the drive strength that it
uses most, in RVT. The kit has no MUX2, so a multiplexer is an AO22 with an
inverter on its select. The hold buffer is BUFx2, the cell that the flow's hold
repair inserts.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Serves
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a new register bit
   * - ``NAND2x1_ASAP7_75t_R``
     - 4
     - decode and enable terms
   * - ``NOR2x1_ASAP7_75t_R``
     - 4
     - zero and clear terms, a synchronous reset in front of D
   * - ``INVx1_ASAP7_75t_R``
     - 4
     - polarity, a flop's QN to Q
   * - ``AOI22x1_ASAP7_75t_R``
     - 2
     - read data multiplexer bits
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - next-state terms
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - next-state terms
   * - ``OAI21x1_ASAP7_75t_R``
     - 2
     - a set and hold term with its reset
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - multiplexers
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - datapath bits, compares
   * - ``BUFx12f_ASAP7_75t_R``
     - 1
     - a new net across the die
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - hold fixes
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - ties of the group's inputs

A group holds 26 spares and 2 tie cells, 12.26 um of row (3.31 um2). Its 62
inputs are split between the two tie cells by row, 29 and 33 inputs, about
26 fF a tie at SS. The kit gives TIELOx1 no capacitance limit and no check
bounds a tie net, so the spare check holds every tie net to 33 inputs at most.

The scan flop SDFHx1 has no reset pin and only a QN output. A spare flop that
is used takes its synchronous reset through a spare gate in front of D, as the
design's registers do, gets its clock from the nearest leaf buffer of its
clock, and is stitched into a chain by metal.

Release 1.1's change by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 refused a ``LEVEL`` write with a zero width or height and added
``STATUS.LEVEL_ERR`` (Oropendola-CVA integration notes, section "Release
1.1"). Made by hand from spares, with NAND2 and NOR2 gates only where a larger
gate would save some, it takes the cells below. The nets that the change
reads are in the netlist already: the ``STATUS`` write enable that clears bits
0 to 2, byte strobe 0, write data bit 3, the merged ``LEVEL`` value that loads
``level_width`` and ``level_height``, the shared ``LEVEL`` write enable, the
``LEVEL`` index decode without the write handshake, the synchronized reset, the
``BRESP`` OKAY term, the ``STATUS`` read select and bit 3 of the read
multiplexer. The ``BRESP`` term must be built from the index decode, because
the write enable also carries the port reset and would answer OKAY where the
RTL answers SLVERR.

.. list-table::
   :header-rows: 1

   * - Part
     - SDFHx1
     - NAND2
     - NOR2
     - INV
     - OAI21
   * - ``LEVEL_ERR`` flop
     - 1
     -
     -
     -
     -
   * - clear term (write enable, strobe 0, data bit 3)
     -
     - 1
     - 1
     - 1
     -
   * - zero width and zero height (two 11-bit NOR trees) and the refuse term
     -
     - 6
     - 14
     - 4
     - 1
   * - next state with set, hold, clear and reset in front of D
     -
     -
     - 1
     - 2
     - 1
   * - ``LEVEL`` write enable gated by the refuse term
     -
     - 1
     -
     - 1
     -
   * - ``BRESP`` refuse term from the index decode, and the OKAY term gated
     -
     - 1
     -
     - 1
     - 1
   * - read data bit 3
     -
     - 2
     -
     - 2
     -
   * - Total
     - 1
     - 11
     - 16
     - 11
     - 3

Four groups hold 8 SDFHx1, 16 NAND2, 16 NOR2, 16 INV and 8 OAI21, so four
groups near ``u_cfg`` are enough when the two decodes are in the netlist. If
either lies only inside larger gates, about 16 more two-input gates are
needed, 43 NAND2 and NOR2 in all, which takes six groups. If the netlist has
one ``LEVEL`` write enable for each of the four levels in place of a shared
one, three more NAND2 and three more INV are needed. The spare stage reports
the groups within the cover distance of the ``u_cfg`` registers, and the run
record gives their count.

Spread
~~~~~~

Every logic cell must have a spare of every type within 30 um, Manhattan, centre
to centre. Groups are placed on a square grid of pitch *p* from the core's
lower-left corner, one for each grid square that holds logic, at the square's
centre. A cell in the square is then at most *p* from the centre. A group spans
two rows and about 6.2 um, so a type's cell lies up to 3.4 um from the group's
centre, and the stage may move a group by up to 3.5 um, Manhattan, to leave a
crowded tile or to find free sites. The move must reach past a tap cell, which
stands every 25 um in every other row and so splits any pair of rows, and 3.5 um
is the least that always does. That gives *p* + 3.4 + 3.5 <= 30, or
*p* <= 23.1 um, and the grid pitch is 23 um.

On release 1.1's placement a 23 um grid has 49 squares with logic, so release
2.0 has about 49 groups, 1,270 spares and 100 tie cells, about 162 um2. That is
1.8% of the logic cell area at the floorplan and 0.35 points of utilization.
With release 1.1's own cells the core is 51.7% full at the floorplan, and
about 52.1% with the spares, within the 52% bar of the floorplan check (one
point either way). The floorplan check adds the spares of the placed layout to
the cell area at the floorplan. Squares with no logic, such as the empty core
under the score banks, get no group.

The stage runs after global placement, when the logic has its place. Cells
that global placement leaves over a macro or a blocked channel are not yet
legal, so they are not counted, and the spare check judges the cover again on
the final layout. The stage routes the placed design globally once, only to
read the router's use of M2 to M5. It sums the free tracks over tiles of 10 by
10 of the router's 0.57 um cells (5.7 um square), and marks as crowded the
tenth of the tiles with logic that have the fewest. A position's figure is
that of the most crowded tile under it. Within its 3.5 um reach of the
square's centre, or else of the centroid of the square's logic when the centre
lies on a macro or a channel, a group takes the legal position off the crowded
tiles with the most free tracks. Only where every position in reach is
crowded does it take a crowded one, and the report marks it. The stage then
adds a group at the nearest free place to the first cell that no group covers,
until none is left. The stage's report gives the position, the tile use and
the free tracks of every group.

Connections and naming
~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied to one of its group's two TIELOx1 cells, and
every output is left open. No spare is on a scan chain or a clock net. A spare
flop's CLK, SE, SI and D are tied. Every spare, tie cell and tie net is named
``spare_g<group>_<cell>_<index>`` (``spare_g07_nand2x1_1``, with the tie cells
and their nets ``spare_g07_tie_0`` and ``spare_g07_tie_1``), so that a later
frozen table can except ``spare*``. A spare flop with a tied clock is an
unclocked register to the timer, with no unconstrained endpoint.

The spares are placed FIXED and marked dont_touch, so that no repair sizes,
buffers, moves or removes them. The scan stitcher leaves ``spare_*`` flops out.
The own checks tell a free spare (every input on a tie net, every output open)
from a used one by its connections: the floorplan check shows that no free
spare flop lies on a chain and that every used one does.

Release 2.0.1's change
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 adds ``CTRL.STOP_ON_ERR``: while it is 1, a dropped block clears
``CTRL.ENABLE`` in the ``cfg_clk`` cycle where it sets ``STATUS.FRAME_ERR``
(Oropendola-CVA integration notes, section "Release 2.0.1"). The block
checker's ready is registered, so the stream input must see the stop one
``core_clk`` cycle ahead of that edge, while the dropped block's flag is up, or
it would take the first beat of one more anchor block. The equivalence checker
finds four register inputs whose function changes: the new flop, ``ENABLE``,
bit 1 of the read data register and the block checker's ready.

The change is made by ``make rel201-layout`` on release 2.0's final DEF, in five
steps:

#. The patched copy is synthesized with the release's script, and the
   equivalence checker lists the changed register inputs.
#. Both netlists are simulated on 32,768 random patterns, with ``scan_en`` and
   ``test_mode`` at 0. For each changed input of an existing register, the
   script looks for a net of its old cone whose loads in that cone, fed a
   function of that net and of at most two new signals, give the new input, and
   where no other register reads those loads. The new flop's cone is walked from
   its D pin and cut at layout nets that equal a net of the cone, or equal it in
   every pattern where it reaches D.
#. The small cone that is left is synthesized with every cell type barred but
   the spare types. A type that the cone needs more of than the two groups
   nearest the ``CTRL`` register hold is barred too, and the cone is mapped
   again, so that it stays in those groups.
#. Each mapped cell takes the nearest free spare of its type to the mean of the
   pins it connects to. The new flop takes the free SDFHx1 nearest the ``CTRL``
   register. An input from a ``core_clk`` register that reaches a ``cfg_clk``
   register passes five spare BUFx2 in series first, because hold between the
   clocks carries 58 ps of uncertainty and ``cfg_clk`` reaches its registers
   later.
#. The pins are moved to their new nets in a session on the DEF, and only the
   nets whose pins changed are routed again, with every other net held.

.. list-table::
   :header-rows: 1

   * - Register input
     - Function fed to the layout
     - Cells
   * - ``ENABLE`` flop D
     - the old D net with the stop term cleared (old D, ``STOP_ON_ERR``, the
       frame flag after the five buffers)
     - OAI21, 2 INV, 5 BUFx2
   * - ``STOP_ON_ERR`` flop D
     - hold, or byte 0's write data bit 1 under the ``CTRL`` write term, with the
       reset term in front of D
     - OAI22, OAI21, NOR2, 2 INV
   * - read data bit 1
     - one input of the read multiplexer's branch that holds ``CTRL``, gated by
       ``STOP_ON_ERR``
     - OAI21, 2 INV
   * - block checker ready
     - the inverted ``ENABLE`` that the ready's start term reads, forced high by
       ``STOP_ON_ERR`` and the frame flag
     - OAI21, INV

The flop's D comes from a spare OAI22 that also takes the reset term, so it is
reset like the design's own registers. It gets its clock from the nearest leaf
buffer of ``cfg_clk``, the clock of ``CTRL``, which has no clock gate in the RTL,
and ``scan_en`` from the net of the nearest ``cfg_clk`` flop. It is stitched into
the ``cfg_clk`` chain between the two flops whose link it lengthens least, so
that chain grows from 373 to 374. No gate of release 2.0 loses every load: each
net whose loads move keeps others.

Against release 1.1's change by hand (1 flop and 41 gates), the search for nets
that the layout holds leaves 13 gates, because the ``CTRL`` write term, the
written data bit and the read multiplexer's branch are reused. With the five
hold buffers and the BUFx12f through which the new flop drives the logic (its
x1 output alone gave 186 ps of transition at SS), 20 spares are used, from
groups g16, g05 and g04 around ``u_cfg``. The run record (release 2.0.1) lists every spare used with its group
and its distance to the pins it serves.

Release 3.0, the 900 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 runs release 2.0.1's function at ``core_clk`` 1.111 ns and
``cfg_clk`` 2.222 ns in the same slot: the same outline, pins, pin order,
abstract, supply grid and macro places. Every other bar of the constraints
stays in absolute time (uncertainty, derates, transitions, port budgets). The
grade's constraints in rel3/constraints set the two periods and read the
mission's files unchanged.

Release 2.0.1's routed layout, timed at 1.111 ns at SS with its own
parasitics (``flow/grade_paths.tcl`` and ``scripts/grade_classes.py``), has
849 failing endpoints, worst -120.4 ps and total -39.3 ns. Each endpoint's
worst path falls in one class by its cause. (Those parasitics were release
2.0.1's as issued, with about 29% too much resistance. On sign-off's
extraction the same run gives 791 endpoints, worst -115.7 ps and total
-33.2 ns, in the same classes: port-in 405, gated 376, early leaf 7, macro 2,
hold buffers 1; run record "Release 2.0.2".)

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Cause
     - Planned fix
   * - Input port to register (``qry_tvalid``, ``res_tready``)
     - 414
     - -120.4 ps
     - The budget counts from the mean clock arrival, so the reference pin
       launches late-derated at 400.5 ps and the capture register takes its
       clock early-derated at 311.4 ps: 89 ps of the period go before any
       logic. The worst path also carries six hold buffers (243 ps), four of
       them after the gate where the short ``qry_tdata`` path joins it.
     - A lower insertion delay, which shrinks the derate loss, and hold repair
       that needs fewer buffers.
   * - Register to register, captured behind a clock gate
     - 420
     - -117.1 ps
     - Carry chains of 17 full adders in one cycle (``u_score_tree``,
       ``u_bilinear``, ``u_project``, ``u_normalize``) whose captures sit on
       gated branches 94 ps earlier than the launches on average, late and
       early derates included.
     - A lower insertion delay and a tighter skew bound, then the flow's
       sizing and threshold swaps at the grade's period.
   * - Register to register, early leaf
     - 7
     - -92.0 ps
     - ``u_feat_rx`` read pointer to ``u_bilinear`` weights, captured 95 ps
       before the launch.
     - As above.
   * - Macro to register
     - 6
     - -20.6 ps
     - ``u_calib`` register file to ``u_project`` back-projection base.
     - As above.
   * - Register to register with hold buffers
     - 2
     - -48.9 ps
     - ``u_sequencer`` head pointer to ``u_project`` head offset, one hold
       buffer on the path.
     - As above.

No path between the clocks and no output port fails. Synthesis at 1.111 ns
maps the adder chains much as at 1.25 ns (5,154 full adders against 5,172, and
138 more SLVT cells), so the register classes are to be closed by the clock
tree and by sizing, not by the logic.

Port budgets at 1.111 ns
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Period
     - 1,111 ps
     - 900 MHz
   * - Port register to ``qry_*``, ``res_*`` pin
     - 511 ps
     - 1,111 - 560 (outside) - 40 (uncertainty)
   * - Port register to ``tap_*``, ``feat_*`` pin
     - 571 ps
     - 1,111 - 500 - 40
   * - ``res_tready``, ``tap_ready`` to the load enable
     - 511 ps, 571 ps
     - as the port registers
   * - ``axil_*`` to register
     - 897 ps
     - 2,222 - 1,250 - 75
   * - Derate loss on the clock path, counted from the mean arrival
     - about 0.2 of the whole insertion delay
     - 1.12 late at the reference register against 0.92 early at the capture
       register, with no credit for the path they share, because the reference
       stands in the input delay

With release 2.0.1's tree (mean register arrival 349 ps at SS) the loss came to
86.5 ps on the worst port path. The insertion delay is therefore the lever on
every port path and on every path whose launch and capture part early in the
tree. No port register is skewed on purpose, because sign-off holds port
registers within 5% of the period of the mean (55.6 ps).

Layout of the grade
^^^^^^^^^^^^^^^^^^^

The grade keeps release 2.0's floorplan, grid, pins, macro places and spare
plan (rel2/config.mk) and changes the later stages (rel3/tree.mk):

* Synthesis reads the grade's constraints, so arithmetic is mapped for
  1.111 ns.
* The clock tree is built of SLVT buffers, with the stage's own mouth, gate and
  feed buffers in SLVT too, and a skew bound of 40 ps in place of 60 ps. The
  insertion delay falls by about a quarter, and with it the derate loss. The
  tree holds well under 1% of the instances, so the SLVT share barely moves,
  and its leakage is about 0.1 mW at TT.
* The ``cfg_clk`` delay chain is set from the arrivals measured at the tree
  stage, so that the ``cfg_clk`` registers sit on the ``core_clk`` mean at SS.
* The trunk buffer spacing is set from the trunk segments that the router left
  away from pins in the grade's first routed layout.
* Sizing and threshold swaps are left to the flow's repair at the grade's
  period, before its last hold repair, and the record counts the cells by
  threshold and the hold buffers.

An RTL change is made only for a class that this cannot close.


The 32-lane derivative
----------------------

Release 4.0 is release 2.0.3's repaired function at 32 MAC lanes, for an SoC
that carries fewer engines and needs a head in at most 20,500 cycles. It runs
at the mission's targets (``core_clk`` 1.25 ns, ``cfg_clk`` 2.5 ns, scan shift
10 ns, the grade's derates and uncertainty) with the same ports and the same
south pin order, in a new 2:1 outline with a floorplan of its own. The
derivative's copy is release 2.0.3's third copy with ``LANES`` = 32 set by its
own patch (rel4/patches), and its design file names the unscaled head-cycle
figure as its goal. The 16-lane releases keep their copies and build as before.
An SoC holds either part, never both under the name ``cva``.

The locked bench, run on the derivative's copy at ``LANES`` = 32, measures
20,486 cycles a head in its sustained workload, 14 under the goal. Any cycle
that a later change adds to a pass must be paid back elsewhere.

Size and outline
~~~~~~~~~~~~~~~~

The derivative's own synthesis, at the slow corner with the mission's
constraints, has 61,916 logic cells (buffers and ties aside), 13,466
registers, and 24,219 um2 of cells and macros before scan (run record
"Release 4.0"). That is 0.14% under the 62,000 logic cells planned for the
derivative, so the plan's size stands.

The outline follows the plan's rule, with the spares in it
(``flow/outline.tcl``, run before the floorplan):

* every flop counts at the area of its scan twin;
* the spares count at one group (26 spares, 2 tie cells, 3.31 um2) for each
  23 um square of the core's free area, the core less the macros, divided by
  529 um2. This is an estimate: the spare stage places one group in each grid
  square that holds logic, which counts squares that macros only partly
  cover. Even 95 groups, one for every square not wholly under a macro, would
  leave the floorplan at 51.96%;
* cells, spares and the 16 macros (15,342.3 um2) fill the core to 52%, in a
  2:1 die with a 2.16 um margin;
* the core height is a row count of 4 modulo 8, so that a flipped macro flush
  with the core top keeps its pins on the M4 grid. The width follows from the
  rounded height, and of the row counts on either side of the ideal one the
  one nearest 52% is taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells with scan
     - 10,180.0 um2
   * - Spares
     - 65 groups, 215.1 um2
   * - Macros
     - 15,342.3 um2
   * - Rows, sites
     - 580 rows, 5,880 sites
   * - Core
     - 317.520 x 156.600 um
   * - Die
     - 321.840 x 160.920 um (ratio 2.000)
   * - Utilization at the floorplan
     - 51.76%

The row counts on either side give 53.20% (572 rows) and 50.39% (588 rows).
The die is 10.4 um wider and 4.3 um taller than the 16-lane part's.

Floorplan
~~~~~~~~~

The planned floorplan is drawn in ``runs/pictures/cva_rel4_plan.svg``
(``make rel4-plan-picture``), with the macro places by the rule of
``flow/macros.tcl`` and the unit regions as planned below.

The macro arrangement is release 2.0's, because its reasons hold at 32 lanes:
the key and value banks in one band along the north edge in two groups of four
(group A: K0, K2, V0, V2 for channels 0 to 15; group B: K1, K3, V1, V3 for
channels 16 to 31), each group as two facing pairs around a 12 um channel that
opens south, the score banks in a 2 x 2 block at the east end over the result
pins, and the query banks, anchor memory and calibration table at the west
end. The six channels stay blocked for placement, with half-density mouths
for the macro-side registers and hold buffers.

What changes is what sits under the band. At 16 lanes each group fed 8 MAC
lanes, which took either half of the group's 128-bit word. At 32 lanes each
group feeds 16 lanes with its whole word, one byte each (``g_whole``), so the
lanes of a group sit directly under that group's channel mouths:

* MAC lanes 0 to 15 under group A, 16 to 31 under group B, in the upper half of
  the space under the band and across the group's whole width, both channel
  mouths included. Each lane reads its key or value byte from the channel
  mouth above it through the group's 4:1 word select.
* The bilinear lanes of each group in the lower half, above the feature
  receiver, which sits over the ``feat_*`` pins in the middle of the south edge.
* The score tree's root, the query registers and the normalizer in the 53.24 um
  between the groups (42.87 um at 16 lanes), which is free of macros up to the
  north edge. The root adds the products of both groups, and the normalizer
  takes all 32 accumulators (896 bits).
* The softmax under the score banks, and the result stream along the south edge
  under them, over the ``res_*`` pins.
* The projection under the anchor memory and calibration table, the
  configuration registers by the AXI4-Lite pins, and the stream input and
  sequencer over the ``qry_*`` pins, at the west end as in release 2.0. The tap
  request registers sit at the ``tap_*`` pins, 96 to 140 um, under group A's
  west half.

The feature bytes of group A (``feat_data`` 0 to 127, about 140 to 183 um)
enter between the groups and cross up to 70 um west to their lanes, so the
feature receiver's paths into the bilinear weights, which were the worst
paths of releases 2.0 and 3.0, are watched as a class of their own.

The placer is timing-driven and places the units itself. The picture is the
arrangement that the first placement is judged against, and the floorplan
check holds the macro places, the channels and the bank order.

The first placement met timing with ideal clocks (+57.3 ps at SS) but put all
32 MAC lanes between the bank groups, lanes 0 to 15 on the west half and 16 to
31 on the east half, beside the score tree and the normalizer, and not under
their groups (run record "Release 4.0, first part"). The bank words reach them
over 40 to 85 um from the channel mouths within the period, so no lane is held
under its group, and no RTL change was needed.

Pins
~~~~

The south edge carries the 907 ports in release 2.0.1's order, held by
sign-off against release 2.0.1's final DEF: ``qry_*`` (260), ``tap_*`` (130),
``feat_*`` (258) and ``res_*`` (259), control first, then data bits in
ascending order. They are spread evenly, on whole M5 tracks, over the edge less
4 um at each corner, and centred in it. That gives 7 tracks (0.336 um) between
pins in place of 6, 304.4 um of pins from about 8.7 um, and puts the groups at
about 9 to 96 um (query), 96 to 140 um (tap), 140 to 227 um (feature) and 227
to 313 um (result). The west edge
keeps the AXI4-Lite port, the clocks, resets and scan, below the macro band.

Budgets and margins
~~~~~~~~~~~~~~~~~~~

The port budgets are the mission's, counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Port register to ``qry_*``, ``res_*`` pin
     - 650 ps
     - 1,250 - 560 (outside) - 40 (uncertainty)
   * - Port register to ``tap_*``, ``feat_*`` pin
     - 710 ps
     - 1,250 - 500 - 40
   * - ``res_tready``, ``tap_ready`` to the load enable
     - 650 ps, 710 ps
     - as the port registers
   * - ``axil_*`` to register
     - 1,175 ps
     - 2,500 - 1,250 - 75
   * - Derate loss on the clock path
     - about 0.2 of the insertion delay
     - 1.12 late at the reference register against 0.92 early at the capture
       register

The placement is judged with ideal clocks, as the request for the derivative
sets it. The tree then costs the derate loss and the skew: with an SLVT tree of
about 270 ps at SS that is about 55 ps plus up to 40 ps, so a class placed at
-62 ps must gain that back from sizing and threshold swaps, or from the
placement. Each class's slack is recorded at placement and again after the
tree, before the stage's repair, so that this cost is measured, not assumed.

The repair and the tree aim at these margins on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - Aim
     - Reason
   * - Setup at SS, placed, before the tree
     - within 62 ps (5% of the period)
     - the tree, sizing and threshold swaps close the rest
   * - Setup at SS, after the tree and at global route
     - +20 ps worst, with sizing toward +40 ps
     - the router's extraction differs from sign-off's by up to 12% in
       capacitance
   * - Setup at SS, routed, on sign-off's extraction
     - 0 ps
     - the macros' paths rest on a typical view derated by 1.14, an estimate
   * - Hold at SS and FF
     - +10 ps (the flow's hold margin)
     - releases 2.0 to 2.0.2 give the SoC only +4.3 ps at FF, and hold inside an
       SoC reads 4 to 6 ps worse than alone
   * - Clock transition at SS
     - 60 ps, set in the layout's constraints from the tree stage on
       (rel4/constraints), with mouth feeds copied beyond 40 um in place of
       45 um
     - 10 ps under the 70 ps limit, which release 3.0 reaches exactly
   * - Core skew
     - tree bound 40 ps
     - the limit is 80 ps over both clocks
   * - ``cfg_clk`` offset from the ``core_clk`` mean
     - 15 ps at SS, 30 ps at FF
     - the delay chain is of RVT BUFx2, which scale otherwise than the SLVT
       tree between the corners
   * - SLVT share
     - 32% of the final DEF's instances, spares, taps and fill included, as
       ``check-slvt`` counts them
     - 6.1% at synthesis; reported at the tree stage and routed

The port budgets leave the minimum input and output delays at 0, as the
limits set them, and the views give the SoC each port's own hold.

Clocks
~~~~~~

Both clocks enter on the west edge. The derivative has about 14% more
registers than the 16-lane part, on the same trunk plan: the trunk on M6 and M7
with the double-width, double-spacing rule, trunk buffers 9 um apart, the
macro clock pins hung on the register tree, and the seven clock gates balanced
with the rest. The tree is built of SLVT buffers with a 40 ps skew bound, as
release 3.0 has it, because a lower insertion delay shrinks the derate loss on
every port path and every path whose ends part early in the tree. The tree
holds well under 1% of the instances, so the SLVT share barely moves. Mouth
buffers farther than 45 um from their feed's driver get a copy of it, which
brought release 3.0's mouth feeds under 70 ps. The ``cfg_clk`` delay chain is
set from the arrivals at the tree stage, so that the ``cfg_clk`` registers sit
within 15 ps of the ``core_clk`` mean at SS and 30 ps at FF. The trunk buffer
spacing is release 3.0's 9 um, in place of release 2.0's 6 um.

Scan and supply
~~~~~~~~~~~~~~~

Scan is full scan on 16 chains with the same ports, stitched by location.
Capture follows the last shift edge at the shift period (10 ns), not at
speed. The tester changes ``scan_en`` between 1.0 ns and 5.0 ns after the last
shift edge. The own scan enable check times that change from the port to every
scan flop and clock gate enable, at SS and FF: releases 2.0.2 and 3.0 need at
least 0.40 ns and 0.26 ns after the edge (at SS), so 1.0 ns leaves 0.6 ns for
the derivative's longer enable tree.

The supply grid is the mission's (``flow/pdn.tcl``) over the new outline. The
derivative does a head in 20,486 cycles in place of 36,870, so its logic
switches about 1.8 times as often over the workload, most of it in the MAC
lanes under the band. Sign-off's drop analysis at the workload's power bounds
it at 2%, and the run record gives the worst point.

Closing the placement
~~~~~~~~~~~~~~~~~~~~~

The placement is timed at 1.25 ns from the first run, with scan flops, clock
gates, the grade's derates and the uncertainty in. The failing endpoints are
sorted by cause, and each class is fixed at its cause, in physical design
first. Three classes are expected at 32 lanes: the operand select and its
copies, which drive twice the lanes; the key bank read data, 128 bits from
each bank of a group to 16 lanes; and the score tree, which adds twice the
products in one more level. Two more are watched: the feature bytes of group
A, and ``tap_ready`` to its load enable. An RTL change is made only for a class that
physical design cannot close, with the failing paths as its reason, as a patch
in rel4/patches after release 2.0.3's. It must pass the bench, keep the
head-cycle goal and keep the bound of 10 cycles from a key-bank read to its
score-bank write (8 at 32 lanes today).

Power and clock
---------------

Rails are on M1 and M2, straps on M5 and M6 over the logic and M5 over the
macros, and the top grid on M8 and M9, with the supply pins on M9. Signals
route on M2 to M7. The IR-drop budget is 2% of the supply. The macros take
4 mW for each 256x128, 2.5 mW for each 256x64 and 1.5 mW for each other one,
48 mW together. The strap pitch is derived from that budget in the flow's grid
script.

Each clock enters on the west edge. Its trunk, every net above the leaf nets,
is routed on M6 and M7 with a double-width, double-spacing rule. The router
reaches pins below those layers, and where two pins of one trunk net lie
within a few micrometres it joins them there, so from release 2.0 on the tree
stage keeps the tree builder's buffers on a trunk net 6 um apart and abuts the
``cfg_clk`` delay chain in one row 6 um from its loads. The register
tree and the macro clock pins are balanced together so that the core skew stays
within 80 ps. Clock gates cut the idle phases at unit and lane-group level
(MAC lanes of each group, bilinear lanes of each group, projection, softmax
and normalizer, query registers), no more than about 16 gates.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup
     - SS, 0.63 V, 100 C
   * - Hold
     - SS and FF
   * - Setup uncertainty
     - 40 ps on ``core_clk``, 75 ps on ``cfg_clk``, 125 ps between the clocks
   * - Hold uncertainty
     - 8 ps, 58 ps between the clocks
   * - Maximum transition at SS
     - 150 ps data, 70 ps clock
   * - Core skew
     - 80 ps
   * - Clock trunks
     - M6 and M7, pin access aside
   * - SLVT share
     - at most 32% of instances
   * - Static IR drop
     - 2% on each rail
   * - Head cycles at 32 lanes
     - at most 20,500

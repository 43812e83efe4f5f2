Release 1.1 testbench
=====================

Release 1.1 refuses a write to ``LEVEL``\ *l* that leaves a width or height of 0
after the strobe merge, answers it with SLVERR and sets ``STATUS.LEVEL_ERR``
(Oropendola-CVA interface, section "Level sizes"). ``eco/tb.patch`` brings the
reference model and the testbench to that behaviour and adds a run for each of
seven cases. Sign-off's bench takes twelve runs at most, so the patched
``design.json`` runs the seven cases in sequence as ``level``, in place of the
third seed of ``stalls``. ``make eco-bench`` runs that seed and each case on its
own as well (``ECO_BENCH_MORE`` in eco/bench.mk). The other runs of release
1.0.1 are kept as they are.

Model and bench
---------------

The reference model now holds the register file below the calibration window.
``register_write`` gives the response of a write, the register after it and
whether it sets ``LEVEL_ERR``, and ``register_reset_value`` gives the values
after ``cfg_rst_n``. The model's self check at the start of every run includes
hand-worked writes: each kind of zero size, the strobe examples of the
interface (Oropendola-CVA interface, section "Where requests meet"), the W1C of
bit 3 and the unlisted addresses.

The AXI4-Lite master judges every write below 0x800 by the model when its
response is taken, and the register copy follows the model, not the response.
Two checks are added to every run:

* The response of each register write equals the model's. A mismatch reports
  the address, data, strobes and both responses.
* A read of ``STATUS`` with no write in flight from its address handshake to its
  data returns ``LEVEL_ERR`` as the model holds it.

A refused write leaves every register as it was, so a tile may start while one
is in flight. The bench's race check, which fails any other register write at a
tile start, lets it pass.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``level_zero``
     - On every level, a width of 0, a height of 0, both, and zero fields with
       the unused bits 15:11 and 31:27 set (a width or height of 0x800). Each
       write gets SLVERR, the register reads its old value and ``LEVEL_ERR`` is
       set and then cleared by W1C. A size of 0x07ff_07ff written as all ones is
       taken, and a tile then runs exact on the sizes that the refused writes
       left.
   * - ``level_strobe``
     - Single-byte and two-byte writes that clear a field (width 64 by byte 0,
       width 0x100 by byte 1, height 48 by byte 2, height 0x100 by byte 3),
       partial writes that clear a byte but leave both fields nonzero, a write
       with every strobe low (OKAY, no change), and 48 writes of random sizes
       and strobes judged by the model. The run fails if the random writes are
       all taken or all refused. A tile then runs exact on the sizes left.
   * - ``level_retry``
     - A valid size after a refused one, a refused and a valid write back to
       back in both orders, and refused writes after valid ones. Only the valid
       writes count, ``LEVEL_ERR`` stays set across a valid write until it is
       cleared, and two tiles run exact on the valid sizes.
   * - ``level_clear``
     - ``LEVEL_ERR`` is cleared only by a 1 in bit 3 with byte 0 strobed (writes of 0,
       of 0x7, of 0xffff_fff7 and of 0x8 under strobes 1110 leave it set), is not
       set by other SLVERR writes, and is independent of ``FRAME_ERR`` and
       ``CALIB_ERR``. A clear right after a refused write leaves it at 0, and a
       refused write right after a clear sets it. A ``STATUS`` read is swept
       over 12 offsets from a refused write: a read whose ``axil_rvalid`` rises
       with or before the write's ``axil_bvalid`` returns 0, a later one 1, and
       the run fails unless all three cases occur. ``LEVEL0`` read at each
       offset from a refused write to it returns the old value. A refused write
       at 9 offsets from a dropped block leaves both ``FRAME_ERR`` and
       ``LEVEL_ERR`` set.
   * - ``level_tile``
     - Refused writes during a tile's gather and its result head, and a valid
       write during the tile. The tile completes exact on its own copy, and
       the next tile runs exact on the sizes as they stand. Then a refused
       write is swept over 12 offsets from a tile start. Each tile checks its
       first 16 requests, which carry every level's size, and is reset away.
       The run fails unless the starts fall before the write handshakes,
       between them and ``axil_bvalid``, on the edge where ``axil_bvalid`` rises
       and after it.
   * - ``level_reset``
     - ``LEVEL_ERR`` is kept by ``core_rst_n`` (the first access after the
       release reads it), a refused write during a core reset gets SLVERR, and a
       refused write and a tile offered in the first cycle after a core reset
       are refused and exact. ``cfg_rst_n`` clears ``LEVEL_ERR`` and the sizes
       (the first access after the release reads the defaults), and a refused
       write in the first cycle after a cfg reset is judged against the reset
       value 0x0001_0001. A cfg reset at 8 phases of a refused write, with
       ``axil_bready`` held in every other phase, leaves ``LEVEL_ERR`` at 0 and
       the size at its reset value.
   * - ``level_decode``
     - Writes to every unlisted word whose address differs from a ``LEVEL``
       word in one of bits 11:4 (0x030, 0x060, 0x0A0, 0x120, 0x220 and 0x420,
       four words each), and to 0x820 to 0x82C in the calibration window with
       the engine stopped. Bit 5 leads to ``CTRL`` to ``HEADS`` and is left out.
       Each word gets a zero word under strobes 1111 and 0000, a zero width, a
       zero height, all ones under 0011 and 1100, 0x1 under 0001 and a valid
       size. Every write must get the model's response (SLVERR below 0x800,
       OKAY in the window) and leave ``LEVEL_ERR`` at 0, each unlisted word
       must read 0 with SLVERR, and the registers must keep their values. A
       refused write to a ``LEVEL`` word after each group must still set
       ``LEVEL_ERR``. The calibration table is then written again, and a tile
       runs exact.
   * - ``level``
     - The seven cases above in one run, in the order tile, zero, strobe,
       retry, decode, clear and reset, with the engine stopped and the error
       bits cleared between cases. This is the run that sign-off's bench holds.

The seven runs take about 3 seconds together in Verilator at 16 lanes, and
``level`` about 2 seconds.

Running
-------

``make eco-src`` applies the patches to the copy in ``ECO_SRC``, and
``make eco-bench`` builds the bench from the copy's ``design.json`` in
``ECO_BENCH_DIR`` (build/eco/tb unless you set it) and runs every plusarg set,
each passing only when its last line is ``BENCH PASS``. For example::

   make eco-src ECO_SRC=build/eco-h2/src
   make eco-bench ECO_SRC=build/eco-h2/src ECO_BENCH_DIR=build/eco-h2/tb BENCH_JOBS=2

To run the same bench on a netlist of the ECO, set ``ECO_BENCH_NETLIST`` to it,
for example ``ECO_BENCH_NETLIST=build/eco/flow/results/asap7/cva/base/6_final.v``
with its own ``ECO_BENCH_DIR``. The netlist then replaces the copy's RTL, with
the project's own models of the flops and clock gates and the kit's models of
the rest, as in the scan check. On the routed netlist of release 1.0.1 the build
takes about 8 minutes, the twelve old runs pass in about 2 minutes, and the six
new runs fail on their first refused write, as they must on a design without
the check.

On the patched RTL all twenty runs of ``make eco-bench`` pass in Verilator.
Before ``level_decode`` and ``level`` were added, the eighteen runs then listed
also passed from random starts of the design with seeds 1 and 2, and in four
states in the simulator, run from the copy with the bench targets of tools/.

``make eco-bench-bad`` applies ``eco/tb.patch`` alone to a copy of tb/ and
``design.json``, builds it on the frozen RTL and expects each new run to fail
with the words listed in ``ECO_BENCH_BAD``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - First failure on the frozen RTL
   * - ``level_zero``
     - ``write 0x020 = 00090000, strobe 1111: response OKAY, the model gives SLVERR``
   * - ``level_strobe``
     - ``write 0x020 = 00000000, strobe 0001: response OKAY, the model gives SLVERR``
   * - ``level_retry``
     - ``register 0x024 reads 00140000, expected 001e0028``
   * - ``level_clear``
     - ``STATUS.LEVEL_ERR reads 0, the model gives 1``
   * - ``level_tile``
     - ``tile 1 head 0 request 257: expected ...``, the tile after the refused
       writes on the zero sizes that release 1.0.1 stored
   * - ``level_reset``
     - ``STATUS.LEVEL_ERR reads 0, the model gives 1``, the first access after
       the core reset
   * - ``level_decode``
     - ``write 0x020 = 00000000, strobe 1111: response OKAY, the model gives SLVERR``,
       the first refused write after the unlisted words, which pass
   * - ``level``
     - ``write 0x020 = 00300000, strobe 1111: response OKAY, the model gives SLVERR``,
       in its tile case

Mutant survivors
----------------

Sign-off's mutant check runs the twelve runs of the patched ``design.json``
against each mutant of the patched RTL. Two of its survivors are taken up here.
Each was built into a copy of the patched source and run through
``make eco-bench``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Mutant
     - Why it survived
     - Result
   * - 2: ``write_index[7]`` (address bit 9) stuck at 0 in the ``LEVEL``
       decode of ``cva_cfg`` (``write_level``)
     - A zero size written to 0x220 to 0x22C is taken as a refused ``LEVEL``
       write and sets ``LEVEL_ERR``. Its response is SLVERR either way. No run
       wrote to these words. The unlisted words written were 0x01C, 0x030 and
       0x400.
     - ``level`` and ``level_decode`` fail at the first write to 0x220, with
       ``STATUS.LEVEL_ERR reads 1, the model gives 0`` from the master and
       ``write 0x220 = 00000000, strobe 1111 set LEVEL_ERR, which only a LEVEL
       write may set``. The other runs pass.
   * - 30: bit 19 of the next value of ``sum_v`` inverted in ``cva_project``
     - It changes no tap request and no result (see below).
     - All twenty runs pass. A bit 19 inverted at the load alone fails every
       run that projects, at request 1 of its first tile. ``make
       proof-mutants`` proves that the mutant changes no output where it is
       taken.

Sign-off inverts bit 19 at the output of the load multiplexer of ``sum_v``, so
the flop inverts the bit when the V sum is loaded and again at every datapath
clock edge that holds it. The V sum is loaded as the V row leaves the sum stage
and is read by the multiplier two edges later (``recip_second``), after exactly
one hold, so it is read with its true value. The rows of a camera always reach
the sum stage as depth, U and V on consecutive edges, and the datapath clock
runs for the whole search, so no stimulus can change that spacing. An abort
can leave a depth row without its U and V rows, and the multiplier then reads
a V sum that has been held for longer. That value can reach only the captured
U and V of the abandoned search and, through an anchor of the next projection
that no camera sees, the tap address and descriptor of samples that are not
found. These are never presented with ``tap_valid`` or pushed, so no bench
can see them.

The first mutant proof of the projection unit gave no verdict on this mutant.
It compares ``tap_addr`` and ``descriptor`` in every cycle, and the V sum's
copies stay apart at the multiplier after an abort, so signal correspondence
cannot pair the sample stages. It ran 1,200 s without a verdict. The mutant is
now proved on a second miter, which compares each output of ``cva_project``
where its consumer takes it (Testbench, section "Mutant proofs"), by
k-induction of depth 12 with invariants that the same run proves. It ends with
PASS after about 40 s in ``make proof-mutants``
(``tests/cases/sum_v_bit19_hold.patch``). In ``make proof-mutants-bad`` the
same proof fails after 70 to 90 s on ``tests/cases/sum_v_bit19_load.patch``, which
inverts bit 19 at the load only. Its trace breaks the invariant that the copies
agree when the multiplier reads the V sum, at step 11, the first such read
after the reset.

The bench's scenes are not too shallow to see a change of the V sum. The
projection scales V as the V sum times 2^16 over the depth sum. The depth sums
of the bench's pinhole cameras are at most 2^26, so a change of 2^19 in the V
sum moves V by at least 512 of its 65,536 steps. Only the wide camera of
``edges`` reaches depth sums near 2^31, where the change is 16 steps. With
``sum_v <= row_sum ^ (34'sd1 << 19);`` in place of the load, ``workload``
fails with ``tile 0 head 0 request 1: expected 322516fd3225167d3224e6fd3224e67d,
got 322546fd3225467d322516fd3225167d``, and ``level``, ``calib`` and the other
runs that project fail in the same way.

Unchecked cases
---------------

* A refused write and a dropped block in one cycle. The bench cannot see the
  cycle in which the dropped block reaches ``FRAME_ERR``, so it sweeps the
  offsets and checks that both bits are set, without knowing which offset
  made them coincide.
* A refused write whose ``axil_bvalid`` has not risen when ``cfg_rst_n``
  asserts. The reset clears ``LEVEL_ERR`` in any case, so whether the write
  set it first cannot be seen at the ports.
* The runs stop after 20 errors, so on the frozen RTL only their first steps are
  reached.

Release 2.0.1 testbench
=======================

Release 2.0.1 adds ``STOP_ON_ERR``, bit 1 of ``CTRL`` (Oropendola-CVA interface,
section "Registers"). While it is 1, every dropped block clears ``ENABLE`` on the
``cfg_clk`` edge on which it sets ``FRAME_ERR``, whether or not ``FRAME_ERR`` is
already set. No anchor block is taken after that edge until ``ENABLE`` is written
to 1 again, and a block whose first beat was taken on or before it runs to the
end.
``eco/2.0.1/tb.patch`` brings the reference model and the testbench to that
behaviour and adds a run for each of seven cases. Sign-off's bench takes twelve
runs at most, so the patched ``design.json`` runs the seven cases in sequence as
``stop``, in place of the second seed of ``stalls``. ``make rel201-bench`` runs
that seed, the third seed, each level case of release 1.1 and each stop case on
its own (``REL201_BENCH_MORE`` in rel201/bench.mk).

Model and bench
---------------

The register model keeps ``CTRL`` bits 1:0 and reads 0 above them. Three
functions give the outcome where a dropped block meets other requests:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Function
     - Result
   * - ``drop_edge``
     - The ``cfg_clk`` edge of a dropped block: the first rising edge of
       ``cfg_clk`` at least two ``core_clk`` edges after the edge that takes the
       beat breaking the block's rules.
   * - ``ctrl_after_drop``
     - ``CTRL`` after that edge, with or without a ``CTRL`` write that takes
       effect on the same edge. The drop clears ``ENABLE`` when ``STOP_ON_ERR``
       was 1 before the edge, and the write keeps its ``STOP_ON_ERR``.
   * - ``frame_error_after``
     - ``FRAME_ERR`` after an edge with a drop, a W1C of bit 1, or both. The drop
       wins.

The breaking beat is the first beat of a block of the wrong kind, or the beat
whose ``qry_tuser`` or ``qry_tlast`` breaks the block. The model's block checker
(``frame_next``) finds it from the rules of the query stream (Oropendola-CVA
interface, section "Query stream"). The cases that time a drop depend on
``drop_edge``, so a design that sets ``FRAME_ERR`` one ``cfg_clk`` cycle later
fails them. The
model's self check at the start of every run includes hand-worked ``CTRL``
writes, the outcomes of a drop and a write on one edge, both parities of
``drop_edge``, and four streams through the block checker.

The query source passes every beat that it sees taken through the block checker,
including a beat taken on the edge before ``core_rst_n`` asserts. A beat can
carry a delay, so that a run can offer it a set number of cycles after the beat
before it has been taken. The register copy takes each drop on its edge
and in edge order with the writes. A drop whose edge is also the edge where a
write's ``axil_bvalid`` rises meets that write as ``ctrl_after_drop`` says. Every
run now fails a tile that starts after a drop has cleared ``ENABLE``, and no
later than the edge where a write sets ``ENABLE`` to 1 again, and names both
edges.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``stop_readback``
     - ``CTRL`` after writes of 0x2, 0x3, 0x1, all ones, 0xffff_fffc,
       0xffff_fffe, 0x5555_5555 and 0xaaaa_aaaa, of all ones under strobes 1110,
       of 0x2 under strobes 0001 and of 0x3 under strobes 0000 reads bits 1:0 as
       written and 0 above them. A read beside a write that toggles
       ``STOP_ON_ERR`` returns the old value when it is taken with the write. With
       ``CTRL`` = 2 no anchor block is taken for 300 cycles. With ``CTRL`` = 3 the
       tile runs, and a drop then clears ``ENABLE`` alone.
   * - ``stop_drop``
     - With ``CTRL`` = 3, a block dropped behind a tile in flight, then an anchor
       block of 10 beats, one of 18, one with ``qry_tuser`` flipped in beat 5, a
       query block without ``qry_tlast`` (the drop runs through the next anchor
       block), query blocks of 20 and 34 beats in a started tile, and an anchor
       block in place of a query block. Every other drop comes with
       ``FRAME_ERR`` already set. After each, ``CTRL`` reads 2 and ``FRAME_ERR``
       1, the next tile, offered 8 cycles after the last dropped beat, waits 300
       cycles, and it starts once ``CTRL`` is written to 3. The tile in flight
       finishes exact while the engine is stopped. Last, a query block held off
       with ``CTRL`` = 2 is taken and dropped when ``CTRL`` is written to 3, and
       it clears ``ENABLE`` again. Every drop must stop the engine.
   * - ``stop_off``
     - ``CTRL`` reads 3 after a write of 3, and 1 after a write of 1. With
       ``STOP_ON_ERR`` = 0 the eight drops of ``stop_drop`` leave ``CTRL`` at 1
       and set ``FRAME_ERR``, and the next tile starts. After an early
       ``qry_tlast`` it must be taken by the later of the second edge after the
       dropped beat and the edge where it is first offered, as in release 2.0.
       Then ``STOP_ON_ERR`` is cleared with ``ENABLE`` written back after a stop,
       and the next drop does not stop the engine.
   * - ``stop_early_last``
     - An anchor block of 10 beats, and a query block of 20 beats in a started
       tile, each followed by an anchor block offered 0, 1 or 2 cycles after the
       early last beat is taken. The last beat is held back by 10 or 11 cycles,
       so that the drop falls on edges of both parities. For each of the twelve
       trials the edge that takes the next anchor block is compared with the edge
       that clears ``ENABLE``. A block taken on or before that edge must run exact
       to its last result, and a block taken after it fails the run. A held block
       must wait until ``CTRL`` is written to 3. The run fails unless blocks are
       taken before the edge, on it, and held.
   * - ``stop_write``
     - A ``CTRL`` write at 12 offsets from a one-beat dropped block, for three
       pairs of old and written values: 3 to 1, 3 to 3 and 1 to 3. ``CTRL`` must
       read as ``ctrl_after_drop`` gives for a write whose ``axil_bvalid`` rises
       before, on or after the drop's edge. On the edge, 3 to 1 gives 0 (the clear
       wins, ``STOP_ON_ERR`` takes the 0), 3 to 3 gives 2, and 1 to 3 gives 3
       (``STOP_ON_ERR`` was 0 before the edge). Each pair must reach all three
       cases. A tile offered after the stop then waits for ``ENABLE``.
   * - ``stop_clear``
     - A W1C of ``FRAME_ERR`` at 12 offsets from a one-beat dropped block, with
       ``STOP_ON_ERR`` at 1 and then at 0. ``FRAME_ERR`` reads 1 when the
       write's ``axil_bvalid`` rises before or on the drop's edge and 0 after it.
       ``CTRL`` reads 2 with ``STOP_ON_ERR`` = 1 and 1 with it at 0, whatever the
       write. Each sweep must reach all three cases.
   * - ``stop_reset``
     - ``core_rst_n`` keeps ``CTRL`` at 3 (the first access after the release
       reads it), and a drop after it stops the engine. A core reset while
       stopped leaves ``CTRL`` at 2, and a tile offered in the first cycle after
       it waits for ``ENABLE``. A core reset at 8 phases after a dropped beat
       leaves ``FRAME_ERR`` at 1 and ``CTRL`` at 2. ``cfg_rst_n`` clears
       ``STOP_ON_ERR`` (the first access after the release reads 0), and a drop
       after it with ``CTRL`` = 1 does not stop the engine. A cfg reset at 8
       phases after a dropped beat, and at 8 phases of a write of 0x2 to
       ``CTRL`` with ``axil_bready`` held in every other phase, leaves ``CTRL``
       at 0. A query block of 20 beats whose last beat is taken during a cfg reset
       of 400 cycles leaves ``FRAME_ERR`` and ``CTRL`` at 0. Both
       resets together, each at its minimum, return ``CTRL`` to 0, and the tile
       offered at the core release waits for ``ENABLE``.
   * - ``stop``
     - The seven cases above in one run, in the order readback, drop, off, early
       last, write, clear and reset, with ``CTRL`` at 0 and the error bits
       cleared between cases. This is the run that sign-off's bench holds.

In Verilator at 16 lanes ``stop`` takes about 4.5 s and 630,000 cycles, and the
seven cases about 4.5 s together, most of it in the eight tiles that
``stop_early_last`` runs to the end. The twelve runs of sign-off's bench take
about 17 s together, against the 40 s allowed.

Running
-------

``make rel201-src`` applies release 1.1's patches and those of eco/2.0.1/ to the
second copy in ``REL201_SRC`` (build/rel201/src unless you set it). The targets
below take the same variables, and ``REL201_BENCH_DIR`` (build/rel201/tb) for
their builds.

=========================  ===========================================================
target                     what it does
=========================  ===========================================================
``make rel201-bench``      every bench run on the second copy, 28 in all
``make rel201-bench-new``  the seven stop cases alone
``make rel201-bench-bad``  each stop case and ``stop`` on release 2.0, which must fail
``make ci-rel201``         the stop cases and sign-off's lock, design, bench,
                           coverage and mutant checks of signoff/cva_rel201.toml
=========================  ===========================================================

To run the bench on a netlist in place of the copy's RTL, set
``REL201_BENCH_NETLIST``, for example::

   make rel201-bench REL201_BENCH_NETLIST=build/rel201/flow/results/asap7/cva/base/6_final.v

The bench is then built in build/rel201/tb/netlist unless you set
``REL201_BENCH_DIR``, and the netlist runs with the project's models of the flops
and clock gates and the kit's models of the other cells, as in eco-bench. The
build takes about 5 minutes.

``make ci-rel201`` took 5 minutes 41 seconds on the development machine while
other jobs loaded it: the copy and the bench build about 1 minute, the seven
cases 5 s, and sign-off's checks 4 minutes 31 s, most of it the mutants.

Failing runs on release 2.0
---------------------------

``make rel201-bench-bad`` copies the bench of build/eco/src, from which release
2.0 is built, applies ``eco/2.0.1/tb.patch`` to it, builds it on that copy's RTL
and expects each run to fail with the words of ``REL201_BENCH_BAD``. With
``REL201_BENCH_BAD_NETLIST`` set it builds on that netlist instead. On the RTL
every run failed as it must:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Failing line on release 2.0's RTL
   * - ``stop_readback``
     - ``CTRL written 00000002 under strobes 1111 reads 00000000, expected 00000002``
   * - ``stop_drop``
     - ``behind a tile in flight: tile 2 started while ENABLE was cleared by a dropped block``
   * - ``stop_off``
     - ``register 0x000 reads 00000001, expected 00000003``, the first check
   * - ``stop_early_last``
     - ``anchor block taken at edge 72518, after the edge 72517 that cleared ENABLE``,
       the anchor block offered 2 cycles after the early last beat
   * - ``stop_write``
     - ``register 0x000 reads 00000001, expected 00000000``, a write of 1 on the
       drop's edge
   * - ``stop_clear``
     - ``register 0x000 reads 00000001, expected 00000002``
   * - ``stop_reset``
     - ``drop after the core reset: tile 0 started while ENABLE was cleared by a dropped block``
   * - ``stop``
     - ``CTRL written 00000002 under strobes 1111 reads 00000000, expected 00000002``

``make rel201-bench`` on release 2.0's final netlist
(build/rel2/flow/results/asap7/cva/base/6_final.v) gave the second check. The
twenty runs of release 1.1 passed in 315 s together, and the eight new runs
failed with the same lines in the same cycles as on the RTL. ``make
rel201-bench-bad`` with ``REL201_BENCH_BAD_NETLIST`` set to that netlist passed
with the lines of the table above. ``stop_off`` fails on release 2.0
only at its read-back of ``STOP_ON_ERR``, because with the bit at 0 the engine
must behave as in release 2.0.

Mutants and coverage
--------------------

``signoff run signoff/cva_rel201.toml --only lock,design,bench,coverage,mutants``
on the second copy passed: lines 100% (1,059 of 1,059), branches 99.6% (461 of
463), mutants 28 of 30 over all modules and 18 of 20 in control logic. The four
survivors are those of release 1.0.1 (Testbench, section "Mutants"): the test
enable of a clock gate, which the clock gate check of ``make bench`` catches,
and three mutants of ``cva_project`` that ``make proof-mutants`` proves to change
no output where it is taken. ``cva_project`` is the same in the second copy. The
draw held no mutant of the new logic in ``cva_cfg``, so the mutants below were
made by hand in a copy of the patched ``cva_cfg`` and run through the stop
cases:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Caught by
   * - ``enable`` to the stream input without ``~stop_request``, so that the
       stream sees the stop only after the clearing edge
     - ``stop_early_last`` and ``stop``: ``tile 5 started at edge 72518, after a
       dropped block cleared ENABLE at edge 72517``, on the drops whose edge is
       the second after the dropped beat
   * - The clear of ``ENABLE`` placed before the ``CTRL`` write, so that the
       write wins on the drop's edge
     - ``stop_write`` and ``stop``: ``register 0x000 reads 00000001, expected
       00000000``
   * - ``stop_request`` only while ``FRAME_ERR`` is 0
     - ``stop_drop`` and ``stop``: a tile started while ``ENABLE`` was cleared
   * - The clear of ``ENABLE`` only on a cycle with a ``CTRL`` write
     - all eight runs

A second draw (``--seed 2``) caught 28 of 30 and 18 of 20. Its survivors lie in
the design of release 1.0.1, outside this change: the reset synchronizer's
bypass in test mode, a clock gate's test enable, a key bank's clock pin
inverted, and a lost reset of ``stage_valid`` in ``cva_score_tree``.

The stop cases also passed from random two-state starts of the design (Verilator,
seeds 1 and 2), in four states in the simulator, and ``stop`` and ``stop_reset``
from random starts in the simulator (seeds 1 to 3), all on the second copy.

Unchecked cases
---------------

* ``qry_tready`` itself. The runs check the edge on which each block is taken,
  not the cycles in which ready is low.
* A design that takes no block between the dropped beat and the clearing edge
  meets the rules but fails ``stop_early_last``, whose trials must reach a block
  taken before the edge.
* With ``STOP_ON_ERR`` = 0, the start of the next tile is timed only after the two
  early ``qry_tlast`` drops of ``stop_off``.
* The runs stop after 20 errors, so on release 2.0 only their first steps are
  reached.

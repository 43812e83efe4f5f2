Release 2.0.3 testbench
=======================

Release 2.0.3 repairs four faults of release 2.0.1 that the bench can see at the
ports. ``STATUS.IDLE`` no longer reads 0 while a broken block is dropped with no
tile in flight. The ready of the query stream follows ``CTRL.ENABLE`` with no lag,
so the first beat of an anchor block offered at edge *T* is refused exactly when
``ENABLE`` was 0 just before *T*. A calibration write with any ``axil_wstrb`` other
than 1111 is refused with SLVERR and ``CALIB_ERR``. A core reset in the score pass
no longer trips the design's score write assertion.
``eco/2.0.3/tb.patch`` brings the reference model and the testbench to that
behaviour and adds a run for each of six cases. Sign-off's bench takes twelve runs
at most, so the patched ``design.json`` runs the six cases in sequence as
``repairs`` after ``stop``, in the one entry ``+test=stop +then=repairs``. The
plusarg ``+then`` names a second run that starts once the first has finished and
the engine is stopped.

Model and bench
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Function
     - Result
   * - ``anchor_take_edge``
     - The edge that takes the first beat of an anchor block offered from edge
       *O* on, when ``ENABLE`` changes on edge *E* (the edge where a ``CTRL``
       write's ``axil_bvalid`` rises, or where ``cfg_rst_n`` resets the
       registers). An edge takes the beat when ``ENABLE`` was 1 just before it.
   * - ``registers_reset_edge``
     - The third rising edge of ``cfg_clk`` after ``cfg_rst_n`` asserts, on which
       the registers return to their reset values.
   * - ``calib_refused``
     - Whether a calibration write is refused: for any strobe low, and while the
       engine is enabled or busy.

The constant ``IDLE_AFTER_BREAK`` (32) is the number of ``core_clk`` cycles after
the breaking beat for which ``IDLE`` may still read 0. The model's self check
covers the new functions with hand-worked edges and strobes.

The register master now judges every calibration write. A write with a strobe
low that answers OKAY fails the run in every run, and the table copy takes whole
words only. The query source records the edge on which the first beat of each
anchor block is first offered, and ``cfg_rst_n`` records the edge that resets the
registers.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``idle_drop``
     - With ``ENABLE`` = 1 and the engine idle, the first 5 beats of a query
       block where an anchor block is expected, then a pause. ``STATUS`` is read
       40 cycles after the breaking beat with ``ENABLE`` at 1 and again at 0, and
       ``IDLE`` and ``FRAME_ERR`` must both read 1. Row 24 is then written with
       ``ENABLE`` = 0 and must answer OKAY without ``CALIB_ERR``. The same follows
       an anchor block broken by ``qry_tuser`` = 0 in beat 5 with ``STOP_ON_ERR``
       = 1, whose drop clears ``ENABLE`` (row 25). After each drop ends, a tile on
       camera 0 must match the model with the row written during the drop.
   * - ``enable_clear``
     - ``CTRL`` written from 1 to 0 at 12 offsets from an anchor block offered to
       the idle engine. A block offered on or before the write's edge *Ew* must be
       taken where it is offered, and one offered at *Ew* + 1 or later must be
       refused. The offsets must reach all three cases.
   * - ``enable_set``
     - ``CTRL`` written from 0 to 1 in the same way. The block must be taken at
       *Ew* + 1 when it is offered on or before *Ew* + 1, and where it is offered
       after that.
   * - ``enable_reset``
     - ``cfg_rst_n`` alone at 12 offsets from an anchor block, with a tile in its
       gather and ``ENABLE`` = 1. A block offered on or before the edge *Er* that
       resets the registers must be taken where it is offered. One offered later
       must wait until ``ENABLE`` is written to 1, and is then taken on the edge
       after the write's edge. The offsets must reach *Er* + 1.
   * - ``calib_strobe``
     - The failing sequence: row 24 written whole (0x0010_0000 and
       0x0020_0000), row 30 through ``CALIB_HI`` = 0xA5A5_A5A5, the low word of
       row 24 again, and its high word 0x0000_0080 under strobes 0001, which must
       answer SLVERR and set ``CALIB_ERR``. Then every strobe pattern but 1111 on
       both words of row 25, each refused, and the high word of row 25 alone,
       which commits the low word staged before the refusals. A tile on camera 0
       checks all four level bases in its tap addresses.
   * - ``score_reset``
     - A tile of one head with every sample valid, and ``core_rst_n`` for 4
       cycles 100 cycles after its last feature beat, early in the score pass,
       then the same at 3,000 cycles. ``IDLE`` must read 1 after each reset, and a
       last tile must be exact. On the unmended RTL the design's own assertion
       stops the run.
   * - ``repairs``
     - The six cases above in one run, with ``CTRL`` at 0 and the error bits
       cleared between cases.

Changed expectations
--------------------

Two runs of release 2.0.1 held expectations that the repair changes:

* ``level`` (case ``level_decode``) wrote the calibration window under strobes
  0000, 0011, 1100 and 0001 and expected OKAY. These writes must now answer
  SLVERR and set ``CALIB_ERR``, which the case then clears.
* ``resets`` required a waiting tile to start exactly when the ``ENABLE`` write's
  response had risen before ``cfg_rst_n`` asserted. In the repaired RTL the raw
  reset no longer gates the register write, so a write whose two handshakes were
  made before the assertion can land before the registers reset, and the ready
  then takes the waiting tile. The case now requires the tile to start when the
  response was given and never when a handshake was missing, and accepts either
  outcome in between.

Running
-------

The targets of rel203/bench.mk work on the third copy in ``REL203_SRC``
(build/rel203/src), which applies release 2.0.1's patches and those of
eco/2.0.3/, or on a 32-lane copy in build/rel203/src32 that applies rel4/patches/
after them.

===========================  ========================================================
target                       what it does
===========================  ========================================================
``rel203-bench-new``         the six new cases alone on the third copy, or on the
                             copy named by ``REL203_NEW_SRC`` and
                             ``REL203_NEW_PATCHES``
``rel203-bench-new-32``      the six new cases alone on the 32-lane copy
``rel203-bench-32``          every bench run on the 32-lane copy, 35 in all
``rel203-bench-bad``         each new case and ``repairs`` on release 2.0.1's RTL
                             with the new bench, at 16 lanes, which must fail
``rel203-bench-bad-32``      the same at 32 lanes, with rel4/patches/ applied
===========================  ========================================================

On the repaired RTL every run of ``design.json`` passed at both lane counts,
with ``stop +then=repairs`` in 5.2 s at 16 lanes and 2.7 s at 32, as did each
case of releases 1.1 and 2.0.1 and each new case on its own.

Failing runs on release 2.0.1
-----------------------------

``make rel203-bench-bad`` gave these first failing lines at 16 lanes, and
``make rel203-bench-bad-32`` the same lines at 32 lanes, where the assertion
names 8 cycles:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Failing line on release 2.0.1's RTL
   * - ``idle_drop``
     - ``query block, ENABLE = 1: STATUS.IDLE reads 0 during the drop of a block
       broken at edge 730, expected 1 from 32 cycles after that edge with no tile
       in flight``
   * - ``enable_clear``
     - ``ENABLE written 0 at edge 999: the anchor block offered at edge 1000 was
       taken at edge 1000, expected refused (ENABLE 1 up to edge 999, 0 after it)``
   * - ``enable_set``
     - ``ENABLE written 1 at edge 999: the anchor block offered at edge 1000 was
       taken at edge 1001, expected taken at edge 1000 (ENABLE 0 up to edge 999,
       1 after it)``
   * - ``enable_reset``
     - ``cfg_rst_n reset the registers at edge 5951: the anchor block offered at
       edge 5952 was taken at edge 5952, expected refused until ENABLE is
       written``
   * - ``calib_strobe``
     - ``calibration write 0x8c4 = 00000080 under strobes 0001: response OKAY,
       expected SLVERR because a strobe is low``
   * - ``score_reset``
     - ``Assertion failed in cva_tb.dut: score word not written 9 cycles after its
       key read``
   * - ``repairs``
     - the line of ``idle_drop``

Unchecked cases
---------------

* A calibration row written by a ``CALIB_HI`` write whose handshakes were made
  before ``cfg_rst_n`` asserted and whose response never rose. The table is not
  reset, so such a write would last. ``cfg_reset`` rewrites the row afterwards
  and cannot see it.
* ``IDLE`` in the first 32 cycles after a breaking beat, and ``qry_tready`` itself
  in the cycles where no beat is offered.
* Torn registers from a raw reset asserting close to a clock edge. That fault
  needs delays, which the bench does not model, and is checked on the structure
  of the design.

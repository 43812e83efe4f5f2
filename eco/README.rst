Release 1.1
===========

Release 1.1 is a functional ECO of release 1.0.1. A write to ``LEVEL``\ *l*
that would leave a width or height of 0 is refused with SLVERR and sets
``STATUS.LEVEL_ERR`` (Oropendola-CVA interface, section "Level sizes"). The
frozen design in rtl/, constraints/ and flow/ is not edited, so ``make gds``
still rebuilds the database of release 1.0.1. The changes to the RTL, the
reference model and the testbench are kept here as patches, and make applies
them to a copy in the build folder.

Patches
-------

=============  ==============================================================
patch          what it changes
=============  ==============================================================
``rtl.patch``  ``cva_cfg``: the level size check, SLVERR for a refused write
               and ``LEVEL_ERR`` in ``STATUS`` bit 3 (one new flop)
``tb.patch``   the reference model, the testbench and design.json
=============  ==============================================================

A patch is a unified diff with paths from the repository root (``a/rtl/cva_cfg.sv``),
as ``git diff`` writes it. Make the change in a scratch copy of the files,
write the diff against the checked-in files, and check it with ``make eco-src``.

Applying the patches
--------------------

``make eco-src`` copies rtl/, tb/, models/ and design.json to ``ECO_SRC``
(build/eco/src unless you set it) and applies every eco/\*.patch in name order
with ``patch -p1 --fuzz=0``. A hunk that does not match exactly, a reversed
patch or a missing file stops the target, and the copy is then left without
its stamp, ``$(ECO_SRC)/.applied``. The copy is made again whenever the content
of a copied file, a patch or eco/eco.mk changes. A new date alone does not count.

Targets
-------

=====================  ==========================================================
target                 what it does
=====================  ==========================================================
``make eco-src``       the patched copy in ``ECO_SRC``
``make eco-rtl-lint``  the patched RTL and its memory models through Verilator
                       ``--lint-only -Wall``
``make eco-src-bad``   the copy made from rtl.patch with its first context line
                       changed, which must fail
=====================  ==========================================================

The testbench runs on the copy are in eco/bench.mk, the synthesis of the copy
and the layout ECO in eco/layout.mk, and release 1.1's sign-off in
eco/release.mk:

========================  ==========================================================
target                    what it does
========================  ==========================================================
``make eco-bench``        every bench run on the patched RTL
``make eco-bench-bad``    the new runs on release 1.0.1's RTL, which must fail
``make eco-layout``       the ECO on release 1.0.1's routed database
``make eco-own-checks``   the project's own checks on the ECO layout and patched RTL
``make eco-handoff``      the hand-off views from the ECO's database
``make eco-check-views``  those views against flat timing
``make eco-bench-final``  every bench run on the ECO's final netlist
``make eco-picture``      the layout picture with the ECO's cells marked
``make eco-signoff``      sign-off's run of signoff/cva_eco.toml, the own checks,
                          the view check and the bench on the final netlist
========================  ==========================================================

``make signoff`` runs ``eco-signoff`` after release 1.0.1's sign-off.

Release 2.0.1
-------------

Release 2.0.1's patches stand in eco/2.0.1/ and are applied after the patches
above to a second copy, build/rel201/src (``make rel201-src``, rel201/rel201.mk),
so that this copy and its patch list stay as releases 1.1 and 2.0 need them.
eco/2.0.1/TESTS.rst describes its bench runs, and the plan (section "Release
2.0.1's change") its metal-only layout stage.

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

The testbench runs on the copy are in eco/bench.mk, and the synthesis of the
copy and the layout ECO in eco/layout.mk.

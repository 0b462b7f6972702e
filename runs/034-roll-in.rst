Run 034: ECO min_pivot rolled into the sources, revision field and RTL freeze
============================================================================

The patches of the ECO ``min_pivot`` were applied to ``rtl/``, ``model/``, ``tb/`` and
``tests/`` with ``patch -p1``, and the register block now takes ID bits 7:4 from
``cfu_revision``, four pairs of kit tie cells set to revision 2 (specification, section
Base-layer revision 2). This run records the checks of both blocks on the new sources,
the synthesized netlists, the comparison with release 1.2's patched RTL and the new RTL
freeze. No layout was built.

Roll-in
-------

The model self-tests passed (129 tests), and ``make cases`` and ``make lanes4-top``
wrote the patched case files and four-lane top again without a change. The store unit
bench no longer built, because the ECO's patches had left its stand-in engine without
the new outputs::

  %Error-PINNOTFOUND: rtl/cfu.sv:175:6: Pin not found: 'min_found'

The stand-in now drives them with no passing pivot, the bench expects the new ID, and
its unmapped-address read moved from 0x01C, now MIN_PIVOT, to 0x024. ``make unit``,
``make latency`` (both blocks), ``make reset-sim`` and ``make bench-lanes4`` pass.

Revision field
--------------

The sign-off bench passes on both blocks (``--only lock,design,bench``, 16 of 16 items
each). A copy of the RTL with revision 1 fails the registers run::

  BENCH FAIL ID is 43465518, expected 43465528 (test registers, cycle 145, 120861)

The sign-off simulator needs no setting for the tie cells. It writes a model of every
kit cell that the RTL instantiates from the cell's Liberty function into the bench's
``models.sv``, as it does for the clock gates (``assign H = 1'b1;``). The project's own
benches compile behavioural models of the two cells from ``tests/unit/store/``, beside
the clock gate models.

Synthesis
---------

The first synthesis kept the four selected tie cells, each driving its leg of the read
multiplexer, and removed the four open ones, since nothing read them. The synthesis
script now sets ``dont_touch`` on the eight cells, which it finds by query, and stops
unless it finds exactly eight. A copy with one ``u_low`` missing stopped it with
"revision field: 7 tie cells found, 8 expected".

.. list-table:: Revision tie cells in the synthesized netlists (``u_regs.u_revision``)
   :header-rows: 1
   :widths: 24 38 38

   * - cell
     - ``cfu``
     - ``cfu_lanes4``
   * - ``g_bit[0].u_low``
     - AO332x1 ``_106163_``/C2, then ``_106189_`` into ``reg_rdata_q[4]``
     - AO332x1 ``_070919_``/C2, then ``_089159_`` and ``_089269_`` into
       ``reg_rdata_q[4]``
   * - ``g_bit[1].u_high``
     - AO332x1 ``_106176_``/B3 into ``reg_rdata_q[5]``
     - AO332x1 ``_089160_``/C1, then ``_089270_`` into ``reg_rdata_q[5]``
   * - ``g_bit[2].u_low``
     - AO331x1 ``_106200_``/A3 into ``reg_rdata_q[6]``
     - AO332x1 ``_089271_``/A3 into ``reg_rdata_q[6]``
   * - ``g_bit[3].u_low``
     - AO331x1 ``_106202_``/A3 into ``reg_rdata_q[7]``
     - AO332x1 ``_089272_``/A3 into ``reg_rdata_q[7]``
   * - ``g_bit[0].u_high``, ``g_bit[1].u_low``, ``g_bit[2].u_high``,
       ``g_bit[3].u_high``
     - kept, output net without a load
     - kept, output net without a load

No constant passes a tie cell: each selected output is a pin of its leg, and the legs
end at the read data registers. Apart from these, each netlist holds one TIELO and one
TIEHI that synthesis adds for constant pins elsewhere.

.. list-table:: Synthesized netlists
   :header-rows: 1

   * - figure
     - ``cfu``
     - ``cfu_lanes4``
   * - cells (synthesis estimate), registers
     - 78,784, 17,849
     - 66,231, 15,746
   * - cells and cell area by the outline script
     - 78,768, 11,528.3 um2
     - 66,215, 9,655.5 um2
   * - clock missed by the synthesis estimate
     - 21 ps
     - 17 ps
   * - ``cfu``, first synthesis without ``dont_touch``
     - 80,478 cells, 11,635.4 um2
     -

The netlist with ``dont_touch`` has 1,694 cells fewer than the first. We did not trace
that difference.

Comparison with release 1.2
---------------------------

``make revision-port-equivalence`` takes release 1.2's sources from commit cdf16f2,
applies its patches there (``make min-pivot-src``), compares the patched ``rtl/`` with
ours and then makes copies of both in which ID bits 7:4 come from a new input port,
``id_revision``. Both copies are synthesized by the project's script and the netlists
proved equal register by register. The file compare holds ``cfu_regs.sv`` alone
(REVISION 2 in place of 1, the ``revision`` wire, the ``u_revision`` instance and the
read value taken from it) and the new ``cfu_revision.sv``.

::

  make revision-port-equivalence THREADS=6                    exit 0
  make revision-port-equivalence DESIGN=cfu_lanes4 THREADS=6  exit 0
  pair_equivalence: the two netlists are identical byte for byte

The two port copies came out identical as text, and so did their netlists (79,048 cells
in ``cfu``, 66,373 in ``cfu_lanes4``). The proof passed with every register paired and
the 16 macros compared at their pins, in 3 s (2 s for ``cfu_lanes4``). A candidate copy whose
ID constant read 0x434656 in bits 31:8 failed it (exit 1), with ``u_regs.reg_rdata_q[8]``
among the suspects. The log lines of both are in ``tools/README.rst``.

RTL freeze
----------

The RTL and synthesis script of commit 87cdc51 are frozen. The eight-lane netlist has
sha256 c98fb3cd9b35b9a99980038e51e9d0413a89d70f0b4dcb5378d79eefab186a59 (the four-lane
one 20527fbae7461c3d69afcad694faa31bf62d138dbcec4788617c769ed4143482), and
``make rtl-unchanged-ci`` passes::

  rtl_unchanged: netlist at LANES=8 matches the RTL frozen at 87cdc51 (c98fb3cd...)
  rtl_unchanged: equivalence of the netlist frozen at 87cdc51 with the current RTL at LANES=8: exit 0 in 34 s

``make rtl-unchanged``, which synthesizes the frozen RTL again from its commit, gave
the same hash for both netlists and passed (proof exit 0 in 42 s).

Coverage and mutants
--------------------

``signoff run signoff/cfu.toml --only lock,design,bench,mutants,coverage`` and the same
with ``signoff/cfu_lanes4.toml`` passed every check.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu``, patched RTL (README)
     - ``cfu``, now
     - ``cfu_lanes4``, patched RTL (README)
     - ``cfu_lanes4``, now
   * - lines, branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%
     - 99.3%, 98.9%
     - 99.3%, 98.9%
   * - mutants, control mutants
     - 93.3%, 90.0%
     - 93.3%, 90.0%
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - survivors
     - 6, 16, 104, 106
     - 6, 16, 104, 106
     - 4, 16, 106
     - 4, 16, 106
   * - cycles per tile
     - 7,537
     - 7,537
     - 14,965
     - 14,965

The survivors are the known ones, with the same numbers as on the patched RTL, and the
mutant drawn in the tracker's logic (93, ``start_column == 6'd0`` stuck at 1 in
``min_value``) was caught at both lane counts. No mutant was drawn in the revision
field. Each survivor's change was made in a copy of ``rtl/`` and compared with ``make
stream-compare CANDIDATE_RTL=DIR``. All 12 runs gave identical issue, write and output
streams for each of them (``DESIGN=cfu_lanes4`` for the four-lane survivors, whose
changes are those of 6, 16 and 106). The totals equal those of release 1.2's comparison:

.. list-table::
   :header-rows: 1

   * - block
     - survivors compared
     - reads
     - writes
     - beats
   * - ``cfu``
     - 6, 16, 104, 106
     - 403,609
     - 116,233
     - 53,345
   * - ``cfu_lanes4``
     - 4, 16, 106
     - 806,513
     - 116,236
     - 53,832

The comparison still fails where it should. A copy with the same ``take_direct``
compare stuck at 0 instead parted from the reference at the first macro write of the
workload run, and ``make stream-compare`` exited 2::

  compare_streams: test=workload: write stream differs at item 0 (5280 in the reference, 1056 in the candidate)
  compare_streams: FAIL: test=workload: streams differ

Not checked
-----------

- No layout of the new sources was built here, so the tie cells have not been followed
  through the floorplan, whose dead-logic removal and tie fanout repair would remove or
  replace them without a hook.
- Gate-level simulation, the structure and crossing checks and the equivalence of a
  routed netlist were not run on the new RTL.

Run 028: port nets in flat timing (STA-3192)
============================================

Every flat session of the trial tops (runs 015, 018 and 025) warned that the port
nets of the last block SPEF read have loads not joined to their drivers by
resistors (STA-3192). We looked into it on the release layouts of both blocks, with
the mixed top of run 025 and the two-block top.

Cause
-----

The SPEF files are sound. In both ``cfu.spef`` and ``cfu_lanes4.spef`` every port
net (619 and 618) joins its port node to the port buffer's pin by resistors, with
the buffer's names as in the netlist::

  *D_NET *67419 0.000347628
  *CONN
  *P done O
  *I *146794:Y O *D BUFx2_ASAP7_75t_L
  *RES
  1 *146794:Y *67419:1 34.7152 ... 5 *67419:4 done 12.9618

In the flat design a block's SPEF holds only the part of a port net inside the
block. The other part, from the block pin to the top's port, is in the top's SPEF.
The flat session timed its figures without top wires before it read the top's
parasitics, so the timer could not reach an input port net's loads from its
driver (or an output's load from its buffer), lumped the block's part as a
capacitance without its resistance, and warned. The warning names only the last
file read, which is why it seemed to follow one SPEF: with the read order swapped
it named ``cfu.spef``.

Scaling the port nets' resistance by 100 in copies of both SPEFs confirmed it. The
figures without top wires did not move at all, and the figures with top wires moved
by up to 1.76 ns, so those figures always included the block's resistance.

Fix
---

Before timing the blocks without top wires, the flat session now reads a copy of
the top's SPEF in which every pin of each top net is joined to the first by 1 mOhm
with no capacitance. The real top SPEF then replaces it. The flat targets fail
when the warning appears, and a missing log fails too; that check was seen to fail
on the old script and on a missing log.

.. list-table:: Flat figures in ps, before and after the fix
   :header-rows: 1

   * - figure
     - before
     - after
   * - mixed top, SS setup with top wires (east ``tout``)
     - +13.6
     - +13.6
   * - mixed top, FF hold with top wires (west register)
     - +17.9
     - +17.9
   * - two-block top, SS setup with top wires (east ``tin``)
     - +17.5
     - +17.5
   * - mixed top, SS setup without top wires, west ``tin``
     - +25.6
     - +24.4
   * - mixed top, SS setup without top wires, east ``tout``
     - +23.9
     - +23.6
   * - mixed top, FF hold without top wires, east ``tin``
     - +20.0
     - +21.6

Every figure with top wires, and every flat path report, is unchanged. The blocks'
own sign-off slack (``--only slack``) is unchanged: ``cfu`` +7.673 / +9.469 ps and
``cfu_lanes4`` +2.987 / +9.565 ps, as recorded.

Not checked
-----------

Release 1.0's own ``cfu.spef``, which did not warn in run 015, is no longer on the
machine, so we could not see why it did not. The top's other targets (checks, DRC,
picture) were not rerun, and run 025's figures without top wires in the
integration notes keep their old values.

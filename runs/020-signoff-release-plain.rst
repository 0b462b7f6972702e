Release sign-off without recording
==================================

Release 1.0 must pass a plain ``make signoff`` of its own commit. Run 017 was made
with ``--record`` from commit 74c072e, and its figures landed only in the next
commit, so a plain ``make signoff`` of 74c072e compared run 017's figures with the
older record of run 013 and failed on ``record`` alone (wire length 494,630 um
against 482,300 um recorded, 9,650 um allowed).

Run 019. ``make signoff THREADS=8`` as one call in a fresh clone of 45fae10, the
commit that carries run 017's record, with an empty build folder. Every check but
one passed until the run was stopped at 27 minutes, in its RTL compare:

::

  FAIL  lock         1 of 2 items passed, 0 s
          fail files: 1 of 2 locked files are missing or changed: signoff/cfu_lanes4.limits.toml

The locked limits now hold the four-lane derivative's file as well, so a commit
without its copy can no longer pass. Commit 86038c5 adds that copy to 45fae10 and
changes nothing else. Its design files equal 74c072e's.

Run 020. ``make signoff THREADS=8``, without ``--record``, as one call in a fresh
clone of 86038c5 with an empty build folder. It took 1 h 01 min 07 s of wall time,
and the largest process held 10.2 GB. The machine's total was not sampled in this
run (run 017 peaked at 34.5 GB).

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  route check: pass
  worst TT 21.2 ps, worst SS 29.2 ps, limit 60 ps at TT: 0 of 16 pins over
  check_floorplan: pass
  worst 13.1 ps (rsqrt multiply stage 1), best 73.8 ps (rsqrt multiply stage 3), spread 60.6 ps
  outputs over 24 loads: 0, over 24 on the flop's own net: 0
  vt_share: pass, SLVT 0.0% of 25% allowed
  scan_shift: pass, 16 chains
  copies_equivalence: pass
  views check: PASS

The equivalence step proved the final netlist with its copies merged back equal to
the RTL (exit 0). Every figure equals run 017's: setup +7.673 ps at SS in the
functional mode and +84.5 ps in shift, hold +9.469 ps at FF, IR drop 1.51%
(10.56 mV), power 121.7 mW, wire length 494,625 um. Commit 86038c5 is therefore
named release 1.0 (tag ``v1.0``), in place of 74c072e.

Worst paths
-----------

From the sign-off timing reports of this run (``scripts/worst_paths.py``), setup at
SS in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 34 34 20 12

   * - Start
     - End
     - Unit and stage
     - Slack
   * - ``u_engine.g_channel[7].u_channel.ce``
     - ``u_status.write_seen_q[1]``
     - channel 7 bank enable to the status record
     - +7.7 ps
   * - ``u_engine.g_channel[7].u_channel.ce``
     - ``u_status.write_seen_q[2]``
     - same
     - +7.7 ps
   * - ``u_engine.g_channel[7].u_channel.ce``
     - ``u_status.write_seen_q[3]``
     - same
     - +8.4 ps

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 34 34 20 12

   * - Start
     - End
     - Unit and stage
     - Slack
   * - ``u_engine.g_lane[6].u_lane.pivot[4][14]``
     - ``u_engine.g_lane[6].u_lane.pivot[4][12]``
     - lane 6 pivot-row buffer
     - +9.5 ps
   * - ``u_engine.g_level1[3].u_node.u_add.stage1_special_sign``
     - ``..._add.stage1_significand_large[22]``
     - tree level 1, adder stage 1
     - +9.5 ps
   * - ``u_engine.g_lane[4].u_lane.pivot[9][30]``
     - ``u_engine.g_lane[4].u_lane.pivot[11][29]``
     - lane 4 pivot-row buffer
     - +9.8 ps

The setup paths run from the east end of the strip to the status record at the west
end, about 600 ps of repeaters and gates after the clock-to-output. The next thing
to try is to take the write-seen flags from the sequencer's write command at the
centre, or to give them a register stage, since they only feed the status
snapshot. The hold paths are short register-to-register paths that the 10 ps hold
margin of the flow left just above 9 ps. They need nothing while they stay
positive. A larger margin would add hold buffers across the block.

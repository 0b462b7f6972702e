Run 051: tile timing at the ports
=================================

The interface specification gave the tile's timing at the ports only as
"about 7,500 cycles" and "a few cycles" of hand-over. Run 051 measured the
edges that the specification now names, on rtl/ of commit e5fda2f at both lane
counts, before the figures went into section Handshake. The change
``halt_on_error`` patches only ``rtl/cfu_regs.sv`` in the ``cfg_clk`` domain, so
the core's edges are the same on revision 3.

The probe was the latency top bench (``tests/latency/latency_top_tb.sv``)
copied outside the project with three tiles in place of two and print
statements at the ports and at the status unit's publish enable. It was built
and run with the options of ``tests/latency/run.sh`` and is not part of the
project. A second build held ``tout_ready`` at 1 in one cycle of four, at
random, on ``cfu`` only. Its last check, that the latency checker reported
every tile, failed in every build because of the plusargs given to the probe,
and is not read here. The result beats of every build were correct.

::

  cfu, tile out free                      cfu, tile out ready one cycle in four
  last_in tile 0 cycle 566                last_in tile 0 cycle 566
  last_in tile 1 cycle 1078               last_in tile 1 cycle 1078
  update cycle 8105 tile_cycles 7531      update cycle 8105 tile_cycles 7531
  first_out tile 0 cycle 8109             first_out tile 0 cycle 8117
  update cycle 15642 tile_cycles 7531     update cycle 15642 tile_cycles 7531
  first_out tile 1 cycle 15646            first_out tile 1 cycle 15650
  update cycle 23179 tile_cycles 7531     update cycle 23179 tile_cycles 7531

  cfu_lanes4, tile out free
  last_in tile 0 cycle 566
  update cycle 15533 tile_cycles 14959
  first_out tile 0 cycle 15537
  update cycle 30498 tile_cycles 14959
  first_out tile 1 cycle 30502

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interval
     - ``LANES`` = 8
     - ``LANES`` = 4
   * - last input beat to update
     - 7,539 (TILE_CYCLES + 8)
     - 14,967 (TILE_CYCLES + 8)
   * - update to first result beat, tile out free
     - 4
     - 4
   * - update to update, tiles queued
     - 7,537 (TILE_CYCLES + 6)
     - 14,965 (TILE_CYCLES + 6)
   * - schedule model's tile time
     - 7,532 (TILE_CYCLES + 1)
     - 14,960 (TILE_CYCLES + 1)

TILE_CYCLES is the last write's cycle less the first read's, so it is one
less than the schedule model's tile time at both lane counts. The update
edges did not move when tile out stalled, and the interval between updates
equals the sign-off bench's cycles per tile (7,537 and 14,965, runs 045 and
046). The stalled build was not repeated at four lanes.

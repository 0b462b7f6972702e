=====================================
Cartagena-CFU interface specification
=====================================

Cartagena-CFU takes 64x64 FP32 tiles on one 256-bit stream and returns their
lower Cholesky factors on another, in the order the tiles came. Both streams
and the ``done`` and ``error`` levels are synchronous to ``clk``. A register
port on ``cfg_clk``, asynchronous to ``clk``, identifies the unit, holds its
enable and its halt on error, and reports status, tile counts and pivot
errors. This document gives what is seen at the ports and registers. The
arithmetic and the internal timing are in the Cartagena-CFU specification.


Ports
=====

Ports are listed in the order of the module header. Budgets are the external
delays in the ``func`` mode, counted from the mean clock arrival at the
registers, for the maximum. The minimum is 0 ns for every port. Inputs are
driven by BUFx2_ASAP7_75t_L and outputs load 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 12 10 41

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - west
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - west
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - west
     - configuration clock, 4.0 ns
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - asynchronous
     - west
     - configuration reset, active low
   * - ``tin_valid``
     - in
     - 1
     - ``clk``
     - 330 ps
     - north
     - a beat is offered
   * - ``tin_data``
     - in
     - 256
     - ``clk``
     - 330 ps
     - north
     - input beat
   * - ``tin_ready``
     - out
     - 1
     - ``clk``
     - 330 ps
     - north
     - the unit takes the beat
   * - ``tout_valid``
     - out
     - 1
     - ``clk``
     - 375 ps
     - south
     - a result beat is offered
   * - ``tout_data``
     - out
     - 256
     - ``clk``
     - 375 ps
     - south
     - result beat
   * - ``tout_ready``
     - in
     - 1
     - ``clk``
     - 375 ps
     - south
     - the receiver takes the beat
   * - ``done``
     - out
     - 1
     - ``clk``
     - 420 ps
     - west
     - level, see Status levels
   * - ``error``
     - out
     - 1
     - ``clk``
     - 420 ps
     - west
     - sticky level, see Error records
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - 2.2 ns
     - west
     - request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - 2.2 ns
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - 2.2 ns
     - west
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 2.2 ns
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 2.2 ns
     - west
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 2.2 ns
     - west
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - both
     - 420 ps, 3.0 ns in ``shift``
     - west
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - see below
     - 420 ps, 3.0 ns in ``shift``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - see below
     - 420 ps, 3.0 ns in ``shift``
     - west
     - scan chain outputs

In the ``shift`` mode both clock ports run at 10 ns and ``scan_en`` is 1.
Chains 0 to 14 (``scan_in[14:0]``, ``scan_out[14:0]``) are timed on ``clk`` and
chain 15 on ``cfg_clk``. The scan chains exist only in the netlist. In the RTL
``scan_out`` is 0 and ``scan_in`` is unused.


Tile streams
============

Beat format
-----------

A tile is 512 beats in row-major order, with no framing signal. Beat k
(k = 0 to 511) carries row k/8 and columns 8(k mod 8) to 8(k mod 8)+7, and
bits 32v+31:32v hold column 8(k mod 8)+v as an FP32 value. Tiles follow one
another with no gap needed.

Only entries with row >= column are used. The upper triangle of an input tile
is ignored and may hold any value. The result tile has the same format. Entry
(i, j) with i >= j holds L(i, j), and entries with i < j are +0.0
(0x00000000).

Handshake
---------

A beat moves on a rising edge of ``clk`` at which both valid and ready are 1.

- ``tin_valid`` and ``tin_data`` follow the usual valid/ready rules. The unit
  reads ``tin_data`` only at a transfer, so the sender may change it while
  ``tin_valid`` is 0.
- Inside a tile, from the transfer of its first beat to the transfer of its
  last, ``tin_ready`` is 1 in every cycle. The unit never holds back beats 1 to
  511 of a tile.
- At a tile boundary, ``tin_ready`` is 1 from the cycle after ENABLE, as the
  core sees it, is 1 and the buffer that the next tile will use is empty, and
  0 otherwise. A buffer is empty once the last beat of its tile has been read
  from it, and up to four of that tile's beats may still wait to leave on tile
  out.
- ``tout_valid`` and ``tout_data`` stay stable while ``tout_valid`` is 1 and
  ``tout_ready`` is 0. ``tout_valid`` does not fall without a transfer.
- With ``tout_ready`` held at 1, a tile's 512 result beats leave at one beat a
  cycle.

Tiles leave in the order they came. While one tile is factored, the previous
one unloads and the next one loads. TILE_CYCLES, MIN_PIVOT and MIN_PIVOT_INFO
are updated at the ``clk`` edge TILE_CYCLES + 8 cycles after the transfer of
the tile's last input beat, or TILE_CYCLES + 6 cycles after the previous
tile's update if that is later, whatever tile out does. With tile out free
the tile's first result beat can transfer 4 cycles after the update, so an
idle unit returns it TILE_CYCLES + 12 cycles after the last input beat (7,543
at ``LANES`` = 8, 14,971 at 4), and a tile leaves every TILE_CYCLES + 6 cycles
(7,537 and 14,965).


Registers
=========

``reg_addr`` is a byte address, and the registers are 32 bits wide at word
addresses. An address with ``reg_addr[1:0]`` not 0, or one not in the table,
reads 0 and ignores writes. Every request is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ID
     - RO
     - identity and size
   * - 0x004
     - CONTROL
     - RW
     - enable and halt on error
   * - 0x008
     - STATUS
     - RO, write clears
     - status levels, error clear on write
   * - 0x00C
     - ERROR_INFO
     - RO
     - oldest failure not cleared, and the failure count
   * - 0x010
     - ERROR_LAST
     - RO
     - newest failure
   * - 0x014
     - TILE_COUNT
     - RO
     - tiles completed
   * - 0x018
     - TILE_CYCLES
     - RO
     - factorization time of the last tile
   * - 0x01C
     - MIN_PIVOT
     - RO
     - smallest passing pivot of the last tile
   * - 0x020
     - MIN_PIVOT_INFO
     - RO
     - column and tile of that pivot

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 10 18 12 44

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ID
     - 31:8
     - identity
     - 0x434655
     - "CFU" in ASCII
   * - ID
     - 7:4
     - revision
     - 3
     - 0 on release 1.1, 1 on release 1.2, 2 on release 1.3 (revision 2), 3
       on revision 3 (the metal-only change halt_on_error of revision 2), 4
       and up after later metal-only changes. MIN_PIVOT and MIN_PIVOT_INFO
       exist from 1 on, HALT_ON_ERROR from 3 on
   * - ID
     - 3:0
     - lanes
     - ``LANES``
     - 8 or 4, so ID reads 0x43465538 at eight lanes and 0x43465534 at four
   * - CONTROL
     - 0
     - ENABLE
     - 1
     - 0 holds back the first beat of the next tile
   * - CONTROL
     - 1
     - HALT_ON_ERROR
     - 0
     - 1 lets a set error flag clear ENABLE (see Halt on error)
   * - CONTROL
     - 31:2
     -
     - 0
     - read 0, writes ignored
   * - STATUS
     - 0
     - busy
     - 0
     - a tile is in the unit
   * - STATUS
     - 1
     - done
     - 0
     - same as the ``done`` port
   * - STATUS
     - 2
     - error
     - 0
     - same as the ``error`` port
   * - STATUS
     - 3
     - core_in_reset
     - 0
     - the core domain is in reset
   * - STATUS
     - 31:4
     -
     - 0
     - read 0
   * - STATUS write
     - 15:0
     - tile
     -
     - tile number that the error clear names
   * - STATUS write
     - 31:16
     -
     -
     - ignored
   * - ERROR_INFO
     - 5:0
     - column
     - 0
     - first failing column of the FIRST record
   * - ERROR_INFO
     - 7:6
     -
     - 0
     - read 0
   * - ERROR_INFO
     - 23:8
     - tile
     - 0
     - tile number of the FIRST record
   * - ERROR_INFO
     - 31:24
     - count
     - 0
     - failing tiles since the error flag was last 0, saturating at 255
   * - ERROR_LAST
     - 5:0
     - column
     - 0
     - first failing column of the LATEST record
   * - ERROR_LAST
     - 7:6
     -
     - 0
     - read 0
   * - ERROR_LAST
     - 23:8
     - tile
     - 0
     - tile number of the LATEST record
   * - ERROR_LAST
     - 31:24
     -
     - 0
     - read 0
   * - TILE_COUNT
     - 31:0
     - count
     - 0
     - tiles whose last result beat was sent since ``rst_n``, wrapping
   * - TILE_CYCLES
     - 31:0
     - cycles
     - 0
     - ``clk`` cycle of the last write less the cycle of the first read, for
       the last completed factorization
   * - MIN_PIVOT
     - 31:0
     - pivot
     - 0
     - FP32 pattern of the smallest passing pivot of the last completed
       factorization, 0x7FC00000 if none passed
   * - MIN_PIVOT_INFO
     - 5:0
     - column
     - 0
     - column of that pivot, the lowest among equal values, 0 if none passed
   * - MIN_PIVOT_INFO
     - 7:6
     -
     - 0
     - read 0
   * - MIN_PIVOT_INFO
     - 23:8
     - tile
     - 0
     - tile number of that factorization
   * - MIN_PIVOT_INFO
     - 31:24
     -
     - 0
     - read 0

Both fields of CONTROL take their reset values at ``cfg_rst_n``, and
``rst_n`` leaves them unchanged. The fields of STATUS,
ERROR_INFO, ERROR_LAST, TILE_COUNT, TILE_CYCLES, MIN_PIVOT and MIN_PIVOT_INFO
belong to the core and take their reset values at ``rst_n``.

TILE_CYCLES, MIN_PIVOT and MIN_PIVOT_INFO are updated at one edge when a
factorization ends, before its tile unloads (see Handshake). A pivot passes when
it is positive and not NaN after the flush to zero (+inf passes), which are
exactly the pivots that raise no error. Among equal pivots the lowest column is
kept. A failure in column 0 leaves no passing pivot, and the registers then
read 0x7FC00000 and column 0 with the tile's number. To pair MIN_PIVOT with its
tile across a tile's end, read MIN_PIVOT_INFO, MIN_PIVOT and MIN_PIVOT_INFO
again, repeat while the tile numbers differ or MIN_PIVOT reads 0 (no
factorization has ended since ``rst_n``), and take the second read's tile.
The sequence does not detect a core reset between the reads, after which tile
numbers restart at 0. The error clear leaves both
unchanged. Release 1.1 has neither register, reads 0 at both addresses and
has revision 0 in ID, so software tests the revision (specification, sections
Functional ECO min_pivot and Base-layer revision 2).
The schedule does not depend on the data, so TILE_CYCLES reads 7,531 at
``LANES`` = 8 and 14,959 at ``LANES`` = 4.

Tile numbers
------------

A tile's number is the count of tiles whose first beat was accepted before it
since ``rst_n``, 16 bits and wrapping. The first tile after ``rst_n`` is
tile 0. The number travels with the tile and names it in the error records
and in a clear.

Register handshake
------------------

Cycles here are ``cfg_clk`` cycles, and cycle c is the first cycle in which
the unit sees ``reg_req`` at 1 with no acknowledge pending.

- The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``,
  and holds all four until the cycle in which ``reg_ack`` is 1, that cycle
  included.
- ``reg_ack`` is 1 for exactly one cycle, and never in two consecutive cycles.
  ``reg_rdata`` carries the read value in that cycle. It is 0 in every other
  cycle and on the acknowledge of a write.
- ``reg_req`` at 1 in the cycle after ``reg_ack`` starts a new request. The
  fastest sequence is therefore one access every two cycles.
- The acknowledge comes in cycle c+1 (latency 1) for these accesses:

  - a read or write of ID or CONTROL,
  - an access to an unmapped or misaligned address, or a write to a read-only
    register,
  - a read of a core-status register (STATUS, ERROR_INFO, ERROR_LAST,
    TILE_COUNT, TILE_CYCLES, MIN_PIVOT, MIN_PIVOT_INFO) while the shadow
    copy is current, or while the configuration domain sees the core in
    reset,
  - a STATUS write while the configuration domain sees the core in reset.

- A read of a core-status register waits after either reset until the first
  status snapshot taken after that reset has arrived (see Status shadows).
- A STATUS write (an error clear) waits until a status snapshot taken after the
  core applied the clear has arrived. A further STATUS write also waits until
  the core has seen the previous clear end.

The waits are bounded. The bounds below use the terms of Status shadows (a
capture within five ``cfg_clk`` cycles of its sample, the next sample within
five ``clk`` cycles of a capture), and the clear request reaches the core
through a synchronizer like ENABLE, within five ``clk`` cycles.

- A clear is acknowledged at most 11 ``cfg_clk`` cycles and 10 ``clk``
  cycles (52.3 ns at the nominal clocks) after the ``cfg_clk`` edge that ends
  cycle c. The request rises at that edge and the core applies the clear
  within five ``clk`` cycles. The snapshot sampled at or just before the
  core's edge lacks the clear and is captured within five ``cfg_clk`` cycles.
  The next sample follows within five ``clk`` cycles and is captured within
  five ``cfg_clk`` cycles, and ``reg_ack`` rises at the next ``cfg_clk`` edge.
- A STATUS write that follows a clear is acknowledged within the later of
  that bound and 23 ``cfg_clk`` cycles and 20 ``clk`` cycles (108.7 ns) after
  the edge that raised the earlier clear's ``reg_ack``. The earlier request
  falls at that edge, the core sees it fall within five ``clk`` cycles, and the
  same two captures (10 ``cfg_clk`` and 5 ``clk`` cycles) show this to the
  configuration side. The new request rises two ``cfg_clk`` edges later, and
  the 11 ``cfg_clk`` and 10 ``clk`` cycles of a clear follow.
- A core-status read that waits after a reset is acknowledged at most
  6 ``cfg_clk`` cycles and 5 ``clk`` cycles (28.2 ns) after the later of the
  configuration logic's release and the ``cfg_clk`` edge at which
  STATUS.core_in_reset is seen 0, or in cycle c+1 if that is later. The core
  samples its first snapshot after the reset within five ``clk`` cycles of
  that edge (before it, after a core reset alone), the capture follows within
  five ``cfg_clk`` cycles and ``reg_ack`` rises at the next edge.

These bounds are derived, not measured. The store unit bench measured 7 to 10
cycles for a clear and 5 for a read after a reset. The host must wait for
``reg_ack`` rather than count cycles.

Status shadows
--------------

The core-status registers are copies in the configuration domain. The core
samples all of their fields at one ``clk`` edge, holds them and toggles a
request. The configuration side captures them once the synchronized request
arrives, and toggles an acknowledge back, after which the core takes the next
snapshot. Every read therefore returns one consistent state of the core.

A capture follows its sample by at most five ``cfg_clk`` cycles (three
synchronizer stages, one cycle of sampling uncertainty and the capture edge),
and the next sample follows a capture by at most five ``clk`` cycles. A value
read from a shadow is therefore a state that the core held at most
10 ``cfg_clk`` cycles and 5 ``clk`` cycles (44.2 ns at the nominal clocks)
before the ``cfg_clk`` edge that raises ``reg_ack`` (two captures and one
return). This bound is derived, not measured.


Status levels
=============

- busy rises in the cycle after the transfer of a tile's first beat and is 1
  while any tile is in the unit. Up to three tiles can be in the unit (one
  loading, one factoring and the last beats of one leaving). busy falls in
  the cycle after the transfer of the last result beat of the last tile in the
  unit, when ``done`` rises, so busy and ``done`` are never 1 together.
- ``done`` is 1 when at least one tile has completed since ``rst_n`` and no
  tile is in the unit. It rises in the cycle after the transfer of a tile's
  last result beat if no other tile's first beat has been accepted, and falls
  in the cycle after the transfer of the next first beat.
- ``error`` is the error flag of the records below. It rises while the failing
  tile is still being factored, 47 cycles after the last read of the
  failing column's diagonal pass, and before any of that tile's results leave.
- ``done`` and ``error`` are 0 while the core is in reset. ``cfg_rst_n`` does not
  change them.


Error records
=============

A pivot s(j,j) that is NaN or not positive after the flush is a failure of
column j (see the specification, section Reciprocal square root). A tile
reports only its first failing column, and completes normally.

The core keeps an error flag (the ``error`` port and STATUS.error), a FIRST
record and a LATEST record (each a tile number and a column) and a COUNT.

- A failure when the flag is 0 sets the flag, sets FIRST and LATEST to
  (tile, column) and sets COUNT to 1.
- A failure when the flag is 1 sets LATEST to (tile, column) and adds 1 to
  COUNT, saturating at 255. FIRST stays.
- ERROR_INFO shows FIRST and COUNT, and ERROR_LAST shows LATEST.

Clear
-----

A STATUS write names a tile t in ``reg_wdata[15:0]``. It is applied in the core
as follows.

- If the flag is 1 and t is LATEST's tile, the flag, both records and COUNT
  return to 0.
- Else, if the flag is 1 and t is FIRST's tile, FIRST takes LATEST's value and
  the flag stays 1. COUNT stays.
- Otherwise the clear has no effect.

So a host that reads ERROR_INFO, handles that failure and clears it sees the
next failure in ERROR_INFO, and the flag falls only when the newest failure is
named. Failures between FIRST and LATEST are counted but not recorded. For
example, with tile 5 failing at column 3 and then tile 6 at column 9, ERROR_INFO
shows tile 5, column 3, count 2 and ERROR_LAST shows tile 6, column 9. A clear
naming tile 5 moves tile 6, column 9 into ERROR_INFO and leaves ``error`` at 1.
A clear naming tile 6 then clears everything. A clear naming tile 6 first clears
everything at once.

The flag and the records are cleared only by a clear as above or by
``rst_n``, never by ``cfg_rst_n``.

Tile numbers restart at 0 after ``rst_n``, so a clear does not detect a core
reset since its tile number was read. Software that may reset the core
watches STATUS.core_in_reset or TILE_COUNT around the clear.


ENABLE
======

ENABLE = 0 holds back only the first beat of a new tile. A tile whose first
beat has been accepted loads, factors and unloads normally, and busy then falls.
ENABLE has no effect on tile out. After ENABLE returns to 1, the held tile
starts at the next boundary.

The core sees ENABLE through a synchronizer. A change takes effect at a tile
boundary within five ``clk`` edges of the ``cfg_clk`` edge that raises the
write's ``reg_ack`` (four through the synchronizer and one for ``tin_ready``).
A first beat offered inside that window may or may not be accepted.


Halt on error
=============

With HALT_ON_ERROR at 1 the unit clears ENABLE by itself when the error flag
is set, so that no further tile starts until software has handled the
failure. The halt acts on STATUS.error, the shadow copy of the flag (see
Status shadows). It does not act from the second ``cfg_clk`` cycle in which
the configuration domain sees the core in reset, nor after either reset until
the first snapshot taken after that reset has arrived. In the first such cycle
the shadow from before the reset can still halt the unit, because the shadow
is marked stale at that cycle's closing edge.

- A CONTROL write takes effect at the ``cfg_clk`` edge that raises its
  ``reg_ack``. At every edge at which HALT_ON_ERROR is 1 after the edge (the
  written bit 1 if a write takes effect there) and STATUS.error is 1 in the
  cycle before it, ENABLE is loaded with 0, and the write's bit 0 is not
  taken. While STATUS.error is 1, a write can therefore set ENABLE only by
  clearing HALT_ON_ERROR, and ENABLE never rises for one cycle while the unit
  is halted.
- ENABLE stays 0 when the flag falls. Only a CONTROL write or ``cfg_rst_n``
  sets it again.
- From the ``clk`` edge at which ``error`` rises, ENABLE reads 0 after at
  most 11 ``cfg_clk`` cycles and 5 ``clk`` cycles (48.2 ns). The snapshot
  sampled at or just before that edge lacks the error and is captured within
  5 ``cfg_clk`` cycles, the next sample follows that capture within 5
  ``clk`` cycles, its capture takes at most 5 ``cfg_clk`` cycles, and ENABLE
  falls at the next ``cfg_clk`` edge. The core then sees ENABLE = 0 within
  five ``clk`` edges of that edge, as under ENABLE. This bound is derived,
  not measured.
- A tile whose first beat is accepted before the core sees ENABLE = 0 loads,
  factors and unloads normally.

To resume, software reads ERROR_INFO and ERROR_LAST, handles the failures,
writes STATUS naming LATEST's tile and then writes CONTROL with 0x3. The
clear's ``reg_ack`` comes only after a snapshot shows it applied, so
STATUS.error is 0 by then unless a new failure has been recorded. A read of
CONTROL after the write shows 0x3 when the unit has resumed and 0x2 when the
flag is set again.

Release 1.3 and earlier read 0 in CONTROL bit 1 and ignore its write, so
software tests the revision first (ID bits 7:4 at 3 or more).


Resets
======

Each reset is active low and asynchronous at its pin and takes effect in its
own domain at once. The configuration logic is released three ``cfg_clk``
edges after ``cfg_rst_n`` rises, and the core logic behind the ports four
``clk`` edges after ``rst_n`` rises. Each reset must be held low for at least
the minimum length given in the specification (section Minimum reset length).
The resets may be applied alone, together or overlapping, in any order.

Core reset (``rst_n``)
----------------------

- ``tin_ready``, ``tout_valid``, ``done`` and ``error`` are 0 from the moment
  ``rst_n`` falls, without waiting for an edge.
- Every tile in the unit is dropped, partly loaded, factored or unloaded. Beats
  of a partly sent or partly received tile are lost, and the next beat
  accepted after the reset is beat 0 of tile 0.
- Tile numbers, the error flag, both records, COUNT, TILE_COUNT,
  TILE_CYCLES, MIN_PIVOT and MIN_PIVOT_INFO return to 0, and busy and done
  to 0. A factorization cut by the reset never updates MIN_PIVOT.
- ``tin_ready`` is 0 up to the fifth rising edge of ``clk`` after ``rst_n``
  rises and follows ENABLE from just after that edge, so with ENABLE at 1 the
  first beat can transfer at the sixth edge. The first edge is counted only if
  ``rst_n`` rises early enough to meet the recovery time of the reset
  synchronizer, so a rise close to an edge delays ``tin_ready`` by one cycle.
- The configuration domain sees STATUS.core_in_reset = 1 within four
  ``cfg_clk`` edges of ``rst_n`` falling, and 0 within four ``cfg_clk`` edges
  of the third ``clk`` edge after ``rst_n`` rises, when the core's reset
  synchronizer releases. The core logic is out of reset by then.
- While the configuration domain sees the core in reset, reads of core-status
  registers are acknowledged at once and return the reset values (STATUS reads
  0x00000008, the others 0), and a STATUS write is acknowledged at once and has
  no effect. ID and CONTROL behave normally, and a CONTROL write takes effect
  for the core after the reset.
- CONTROL keeps both fields. A unit that halted before the reset keeps
  ENABLE at 0 after it, until software writes it. From the second cycle in
  which the configuration domain sees the core in reset, the flag from before
  the reset halts nothing, because the halt waits for the first snapshot
  after the reset. Since the core reset is seen within four ``cfg_clk``
  edges of ``rst_n`` falling, a CONTROL write that takes effect at the sixth
  edge or later is not overruled by the old flag.
- A clear that was waiting for its acknowledge when the core reset began is
  acknowledged at once.

Configuration reset (``cfg_rst_n``)
-----------------------------------

- ``reg_ack`` and ``reg_rdata`` are 0 from the moment ``cfg_rst_n`` falls. A
  request in progress is not acknowledged.
- CONTROL returns to ENABLE = 1 and HALT_ON_ERROR = 0, so a cfg reset
  re-enables tile starts, also after a halt and while the error flag is 1.
  The shadow copies are refilled by the next snapshot, which reads of core
  status wait for.
- The core carries on. Tiles in flight, the streams, ``done``, ``error``, the
  records and the counters are not affected.
- A clear whose acknowledge had not been returned when ``cfg_rst_n`` fell may
  or may not have been applied in the core. STATUS and the ``error`` port
  agree once the next snapshot has arrived.
- A request still held after the reset ends is taken as a new request from
  the first cycle after the release.

Order of simultaneous events
============================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Events
     - Outcome
   * - A clear and a new failure at the same ``clk`` edge
     - The clear is applied first, then the failure is recorded. If the clear
       named LATEST, the flag falls and the new failure sets it again with
       FIRST = LATEST = the new failure and COUNT = 1.
   * - A clear naming a tile that is still being factored and has not failed
       yet
     - No effect on that tile. If it fails later, its failure is recorded
       normally.
   * - Two clears naming different tiles
     - They cannot overlap, because the port serves one request at a time and
       the second waits until the core has seen the first end. Each is applied
       by the rule above in the order written.
   * - A STATUS read right after a clear's ``reg_ack``
     - Returns the state after the clear.
   * - A STATUS read in the first cycle after ``cfg_rst_n``'s release
     - Waits for the first snapshot after the reset, then returns the core's
       current state, so an error set before the reset reads 1.
   * - A STATUS read right after ``rst_n``'s release
     - While core_in_reset is still seen, 0x00000008 at once. After that it
       waits for the first snapshot after the reset and returns the new state
       (0, or busy if a tile has started).
   * - A register access during ``cfg_rst_n``
     - Not acknowledged during the reset. Served as a new request after it.
   * - A register access during ``rst_n``
     - As listed under Core reset. A read whose cycle c ends at one of the
       first four ``cfg_clk`` edges after ``rst_n`` falls may return either the
       last state before the reset or the reset values, and is acknowledged by
       the fifth ``cfg_clk`` edge after the fall.
   * - ENABLE cleared in the middle of a tile
     - The tile completes and leaves, busy falls, and the next tile's first beat
       waits while ENABLE is 0.
   * - ENABLE changed near a tile boundary
     - The order is free within the window given under ENABLE.
   * - A failure in tile n while tile n+1 loads, with HALT_ON_ERROR at 1
     - Tiles n and n+1 complete and leave. Tile n+2's first beat waits until
       ENABLE is written 1, because tile n's buffer empties at least 512
       ``clk`` cycles after the error rises, later than the core sees
       ENABLE = 0.
   * - A failure before the next tile's first beat is accepted, with
       HALT_ON_ERROR at 1
     - The order is free within the bound under Halt on error and the window
       under ENABLE. The next tile starts if its first beat is accepted before
       the core sees ENABLE = 0, and waits otherwise.
   * - A CONTROL write while STATUS.error is 1, also at the edge at which
       the halt would clear ENABLE
     - The write's bit 1 decides. A write of 0x2 or 0x3 leaves CONTROL at 0x2,
       whatever it held before, and ENABLE is 0 from the ``cfg_clk`` edge that
       raises the write's ``reg_ack``. A write of 0x0 or 0x1 clears
       HALT_ON_ERROR and is taken as written, so 0x1 reads back 0x1.
   * - A clear that names only FIRST's tile, with HALT_ON_ERROR at 1
     - The flag stays 1, and ENABLE can then be set only by a write of 0x1,
       which clears HALT_ON_ERROR. After a clear naming LATEST's tile a write
       of 0x3 sets it.
   * - A failure between a clear's ``reg_ack`` and the write of 0x3 that sets
       ENABLE
     - If the snapshot showing the failure is captured before the write's
       edge, ENABLE is not set at all. If it is captured at that edge or
       later, ENABLE is set and the halt clears it at the edge after the
       capture, so it can be 1 for a single cycle, and a first beat may be
       accepted while it is 1.
   * - A CONTROL read in the first cycle after ``cfg_rst_n``'s release
     - Acknowledged in the next cycle with 0x00000001. HALT_ON_ERROR written 1
       after the reset halts once the first snapshot after the reset shows the
       flag at 1.
   * - A CONTROL read in the first cycle after ``rst_n``'s release
     - Acknowledged in the next cycle with the value that CONTROL holds then,
       since ``rst_n`` leaves it unchanged.
   * - A failure shortly before ``rst_n`` falls, with HALT_ON_ERROR at 1
     - If its snapshot is captured in the first four ``cfg_clk`` cycles after
       ``rst_n`` falls, ENABLE may be cleared, and it then stays 0 after the
       reset.
   * - ``tout_ready`` held at 0
     - Results wait with ``tout_valid`` and ``tout_data`` stable. The tile behind
       finishes its factorization and waits, the next tile cannot start because
       its buffer is still unloading, and ``tin_ready`` is 0 at that boundary.
       Nothing is lost, busy stays 1 and ``done`` stays 0.
   * - A tile-in beat in the first cycle after a core reset
     - Not accepted, because ``tin_ready`` is 0. The sender keeps offering it and
       it becomes beat 0 of tile 0 when ``tin_ready`` rises.
   * - A tile-in beat during ``cfg_rst_n`` alone
     - Accepted as usual. ENABLE becomes 1 at the first ``cfg_clk`` edge of the
       reset and reaches the core four ``clk`` edges later.

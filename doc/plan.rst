===========================
Cartagena-CFU specification
===========================

Cartagena-CFU factors one 64x64 symmetric positive-definite FP32 tile at a
time into its lower Cholesky factor L, left-looking by column. A tile arrives
on a 256-bit stream, is held in one of two ping-pong buffers of eight SRAM
banks, is factored in place by eight dot-product lanes with an adder tree,
accumulator, reciprocal square root and scaling multiplier, and leaves on a
second stream while the next tile loads. A small register file on its own
clock reports status and pivot errors. The block is hardened flat as ``cfu``
in ASAP7 with 16 fakeram_256x64 macros, and the chip carries 16 copies in the
strip between the tile-buffer channel (north) and the matrix-multiply cluster
(south).

What is seen at the ports and registers is specified in the Cartagena-CFU
interface specification.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - Where derived
   * - Core clock ``clk``
     - 833 ps (1.2 GHz) at SS, 0.63 V, 100 C
     - Clock plan
   * - Configuration clock ``cfg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - Clock domains and crossings
   * - Setup uncertainty
     - 25 ps (``clk``), 120 ps (``cfg_clk``)
     -
   * - Hold uncertainty
     - 10 ps
     -
   * - Scan shift
     - 100 MHz on both clock ports, 16 chains
     - Scan
   * - Throughput at ``LANES`` = 8
     - at most 10,000 core cycles per tile, loads and unloads hidden
     - Tile time
   * - Row latency
     - at most 26 cycles
     - Derived bounds
   * - Column turnaround
     - at most 55 cycles
     - Derived bounds
   * - Outline
     - 4:1, long edges north and south, 62% starting utilization
     - Floorplan
   * - Signal layers
     - M1 to M7 (M8 and M9 belong to the top)
     - Floorplan
   * - Static IR drop
     - 3% per rail, 2 mW per macro
     - Power grid
   * - SLVT share
     - at most 25% of cells
     - Implementation
   * - Flop fanout
     - at most 24 loads, scan excluded
     - Implementation
   * - Per-stage setup slack
     - every stage non-negative and within 120 ps of the worst
     - Factorization pipeline

The port timing budgets are listed with the ports in the interface
specification.


Arithmetic
==========

Results are bit-exact to the reference model (``model/cfu_model.py``, with the
operations in ``model/fp32.py``). Both are written in integer arithmetic so that
they do not depend on the host's floating point.

FP32 operations
---------------

Every add, subtract and multiply follows these rules.

- A subnormal input (exponent field 0, fraction nonzero) is taken as a zero of
  the same sign.
- The exact result is normalized and rounded to a 24-bit significand with
  round to nearest even, with an unbounded exponent. If the rounded exponent
  is below -126 the result is a zero of the same sign. If it is above 127 the
  result is an infinity of the same sign.
- x + (-x) is +0 for finite x. (+0) + (+0) is +0, (-0) + (-0) is -0 and
  (+0) + (-0) is +0. a - b is a + (-b). The sign of a product is the XOR of
  the operand signs, for zeros too.
- An infinity plus a finite value, or plus an infinity of the same sign, is
  that infinity. inf - inf is NaN. An infinity times a nonzero value is an
  infinity, and times a zero is NaN.
- Every NaN result is the canonical quiet NaN 0x7FC00000, including a result
  of a NaN input of any payload or sign.

Note that the flush is applied after rounding. The product of
(1 + 2^-12) x 2^-63 and (1 - 2^-12) x 2^-63 (0x20000800 times 0x1FFFF000) is
exactly (1 - 2^-24) x 2^-126. It rounds to 24 bits with exponent -127 and is
therefore flushed to +0. A model that rounded into the FP32 format first would
meet a tie and return 2^-126 instead. The case is a directed test.

Factorization
-------------

For column j = 0 to 63 and every row i >= j:

- p(i,j,k) = L(i,k) x L(j,k) for k < j, and +0.0 for k >= j (the mask).
- Chunk c covers k = 8c to 8c+7, for c = 0 to j/8 (integer division). Lane v
  holds k = 8c+v, and the chunk sum is the fixed tree
  t(c) = ((p0+p1)+(p2+p3)) + ((p4+p5)+(p6+p7)).
- acc starts at +0.0 and acc = acc + t(c) for c = 0 to j/8 in order.
- s(i,j) = A(i,j) - acc, where A(i,j) is the input value.
- r(j) = rsqrt(s(j,j)) as defined below.
- L(i,j) = s(i,j) x r(j).

L(i,k) for k < j are the rounded FP32 results of earlier columns. The chunk loop
runs c = 0 to j/8 at both lane counts. Only entries with i >= j are read from
the input, so the upper triangle of A is ignored.

Reciprocal square root
----------------------

Special cases come first.

- If x is NaN or x <= 0 (any zero after the flush, a negative value or -inf),
  r is 0x7FC00000 and the pivot error is raised for the column.
- If x is +inf, r is +0.0 and no error is raised.

Otherwise x is a positive normal number with unbiased exponent e and fraction
field m. We take p = e mod 2 (mathematical modulus, so e = -1 gives p = 1),
k = (e - p)/2 and q = m[22:17].

The seed table T[p][q] holds 10-bit integers. T is the integer nearest to
1024/sqrt(X), where X is the midpoint of the interval that (p, q) selects,
X = (129 + 2q)/128 for p = 0 and X = (129 + 2q)/64 for p = 1. It is computed
exactly as the largest integer T with (2T - 1)^2 (129 + 2q) <= 2^29 for p = 0
and <= 2^28 for p = 1. Ties cannot occur. The values run from 513 to 1020, and
the corners are T[0][0] = 1020, T[0][63] = 725, T[1][0] = 721 and
T[1][63] = 513. ``model/gen_seed_table.py`` writes the table into the RTL.

The seed y0 = T x 2^(-k-10) is an exact FP32 value with sign 0, exponent field
126 - k and fraction (T - 512) << 14. Two Newton steps follow, each operation
rounded by the rules above:

::

   a = x * y
   b = a * y
   h = b * 0.5
   c = 1.5 - h
   y = y * c

h is an FP32 multiply by 0.5. For a normal b with exponent field 2 or more it
is an exponent decrement, for exponent field 1 or 0 it is a signed zero, and an
infinity or NaN passes unchanged. Because a is near sqrt(x) and b is near 1, no
intermediate value leaves the normal range for any normal x, the lowest binade
(0x00800000 to 0x00FFFFFF) and the largest value 0x7F7FFFFF included. Halving
x first would flush to zero below 2^-125 and is not used. r is y after the
second step.

A pivot s(j,j) that raises the error gives r(j) = 0x7FC00000, and the tile
completes normally. Later columns follow from the NaN arithmetic. Only the
first failing column of a tile is reported.

The accuracy of r is a property of this definition, not a requirement.
Because every operation scales by powers of two for normal x, the error
depends only on p and m. The model's sweep over every fraction at both
parities (``cfu_model.py rsqrt-sweep``) gives at most 2.16 ulp against a
double-precision 1/sqrt(x), at x = 0x3F83C06F.

.. list-table:: Directed pivots (bit-exact in the testbench)
   :header-rows: 1
   :widths: 20 20 15 45

   * - s(j,j)
     - r(j)
     - error
     - Reason
   * - 0x00800000
     - 0x5F000000
     - 0
     - smallest normal
   * - 0x00C00000
     - 0x5ED105EC
     - 0
     - lowest binade, odd parity
   * - 0x00FFFFFF
     - 0x5EB504F3
     - 0
     - top of the lowest binade
   * - 0x7F7FFFFF
     - 0x1F800000
     - 0
     - largest normal
   * - 0x3F800000
     - 0x3F800000
     - 0
     - one
   * - 0x7F800000
     - 0x00000000
     - 0
     - +inf
   * - 0x00000000, 0x80000000, 0x00000001
     - 0x7FC00000
     - 1
     - zero, -0, subnormal flushed to zero
   * - 0xBF800000, 0xFF800000, 0x7FC00000
     - 0x7FC00000
     - 1
     - negative, -inf, NaN


Tile store
==========

Each of the two buffers (0 and 1) holds one tile in eight banks, and bank b of
a buffer is one fakeram_256x64 macro, 16 macros in all. Bank b holds the
columns j with j mod 8 = b. A 64-bit word holds one column of a row pair, so
word 32(j/8) + i/2 of bank j mod 8 holds A(2p,j) in bits 31:0 and A(2p+1,j)
in bits 63:32, with p = i/2.

The macros are single-port, with one read or one write per clock and no write
mask. The layout makes every write a whole word, because both rows of a pair
finish a column together and the tile-in unit writes a pair as it completes.

- Load. The tile-in unit keeps the even row of a pair, 32 bits for each of the
  eight banks and eight column groups. When the odd row's beat for column
  group g arrives, all eight banks of the loading buffer are written at
  address 32g + p with the odd value above the even one. A tile is 256 such
  writes, and the unit takes one beat per cycle.
- Unload. The result beat for row i and group g reads address 32g + i/2 from
  all eight banks and keeps half i mod 2. Entries with column above row are
  replaced by +0.0. Each word is therefore read twice. A skid buffer of three
  beats and the output register cover the read latency, so the stream runs at
  one beat per cycle while ``tout_ready`` stays high.
- Ping-pong. Tile n uses buffer n mod 2. A buffer steps through EMPTY,
  LOADING, LOADED, FACTORING, FACTORED and UNLOADING back to EMPTY. The engine
  takes buffers in tile order, tiles leave in the order they came, and a
  buffer reloads only after it has unloaded.

A load and an unload take about 520 cycles each against about 7,500 for a
factorization, so both are hidden behind the other buffer's factorization.

In the factoring buffer the engine reads only on even cycles of its cycle
counter, always the same address from all eight banks, and writes only on
odd cycles, always to one bank. Reads and writes therefore never meet on a
bank.


Factorization pipeline
======================

One read of the factoring buffer gives the lanes one chunk (eight columns) of
two rows. Lane v multiplies the bank-v value by the pivot-row value of the
same column, the lanes feed the three-level adder tree, and the tree feeds
the accumulator, the subtractor and the scaling multiplier. The pair's two
results go back to bank j mod 8 as one word.

The FP adder and multiplier (``cfu_fp_add``, ``cfu_fp_mul``) have three
stages each. Their first stage leaves about 300 ps for the arrival of its
inputs (macro clock-to-output, wire and read mux in the lanes, the long wires
into the tree). The accumulator and the subtractor use the adder with a fourth
stage (``STAGES`` = 4), which registers the operands after the swap and aligns
the smaller significand in a stage of its own.

Stage table
-----------

Cycles are counted from the read cycle t of a row's last chunk, the cycle in
which the address and chip enable are at the macro pins. Reads fall on even
cycles, so t is even. The table follows the even row of the pair, and the odd
row runs one cycle behind it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage group
     - Cycles (even row)
     - Length
   * - Read data, read mux and multiply
     - t+1 to t+3
     - 3
   * - Tree level 1
     - t+4 to t+6
     - 3
   * - Tree level 2
     - t+7 to t+9
     - 3
   * - Tree level 3
     - t+10 to t+12
     - 3
   * - Accumulate
     - t+13 to t+16
     - 4
   * - Subtract, s = A - acc
     - t+17 to t+20
     - 4
   * - Scale, L = s x r(j)
     - t+21 to t+23
     - 3
   * - Odd row of the pair
     - t+24
     - 1
   * - Write slot
     - t+25
     - 1
   * - Row latency, write cycle less last read cycle
     - 25
     - limit 26
   * - Reciprocal square root (diagonal pass only), from s(j,j) at t+20
     - t+21 to t+44
     - 24

Every stage carries logic. The macro read shares the first multiply stage, and
the tree's long wires share the first stage of the adder they feed, so no
stage is a register-only stage with several hundred picoseconds of slack
beside adder stages near zero. A stage that ends with far more slack than the
others is a candidate for power recovery, not for a spare register.

The accumulator closes a loop of four cycles (see below). A three-stage adder
would need a pure register in that loop, so its adder has four stages. The row
path then has 22 stages from the read data to the scaled even row, the odd row
follows one cycle later, and its word could be written in cycle t+24. That
cycle is even and belongs to the reads, so the write waits until t+25. We give
the waiting cycle to the subtractor as a fourth stage rather than leave a
register-only stage in front of the write. The row latency is 25, one cycle
below the limit.

Synthesized alone at SS with those input arrivals, the adder, the multiplier
and the reciprocal square root leave every stage with 43 ps of setup slack or
more, and their stages lie within 65 ps of one another (run record "FP units,
stand-alone synthesis"). Placement and wires are not in these figures.

Lanes, mask and pivot row
-------------------------

- The odd row's halves are captured in a hold register in the cycle after the
  read, because the macros need not hold their outputs, and enter multiply
  stage 1 one cycle after the even row.
- In a row pass lane v multiplies by P[j mod 2][c][v], the pivot-row value of
  column 8c+v. In the diagonal pass the lane squares the value it reads and
  also writes it into P[jd mod 2][c][v] for the next column jd. P holds
  2 x 8 x 32 bits per lane and sits outside the lane clock gate, so captures
  are not lost after the lane drains.
- Products with k >= j are forced to +0.0 at the tree input. The mask bit
  travels on ungated flops, so a lane that holds no work still contributes
  +0.0 and never a stale product of an earlier tile.
- The accumulator is one four-stage FP adder whose result feeds straight back
  to its input, a loop of four cycles. Four rows (two pairs) are interleaved,
  each row slot receives a new chunk every four cycles, and the first chunk
  adds to +0.0.
- A(i,j) is taken from lane j mod 8 in the row's last chunk, as the raw stored
  value, and is delayed beside the tree to the subtractor.
- The diagonal pass result s(j,j) goes to the reciprocal square root and the
  error check and is not written. The row pass computes row j again and
  writes L(j,j). Both passes use the same summation, so the two values of
  s(j,j) agree bit for bit.
- The reciprocal square root (``cfu_rsqrt``) uses one multiplier and one adder
  in sequence, eight operations of three cycles, with the seed lookup inside
  the first multiply stage and the special cases applied at the end. Only one
  operation is in flight, and r is held in two registers selected by column
  parity.
- The write of pair p in column j goes to bank j mod 8, address 32(j/8) + p,
  in the odd cycle t+25. For odd j the diagonal pair's even row (row j-1,
  above the diagonal) is written as +0.0.

Register copies
---------------

The registers below would drive more than 24 loads as single flops, so the RTL
writes them as copies that share the loads. Synthesis keeps every register as
written, so the copies reach the layout.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Register
     - Copies
     - Loads of each copy
   * - ``stage1_subtract`` (every FP adder)
     - 2
     - one half of the significand adder
   * - ``stage2_leading_zeros``, ``stage2_shift`` (every FP adder)
     - 1 + 6
     - the exponent, and 3 to 7 result bits of the normalize shifter each,
       fewer at the top where each bit draws on more of the shifter
   * - ``first`` in the accumulator
     - 8
     - four bits of the fed-back sum
   * - ``y`` of the subtractor
     - 3
     - the scaling multiplier, the reciprocal square root, its seed lookup
   * - ``idle`` in the reciprocal square root
     - 16
     - a byte of an operand select or of a hold register
   * - ``select_sum``, ``select_x`` in the reciprocal square root
     - 4, 8
     - a byte of an operand select or of the estimate
   * - ``pair_write_cycle`` in the sequencer
     - 4
     - 8 entries of the write table
   * - ``table_pair`` in the sequencer
     - 5
     - the write enables of eight table entries, or the table lookup
   * - ``phase`` in the sequencer
     - 1
     - the lanes, apart from the cycle counter's own bit
   * - ``first_half`` of the half-sum adder, four lanes only
     - 8
     - four bits of the fed-back left operand
   * - ``hold`` in the accumulator, four lanes only
     - 8
     - four bits of the forced term

The reciprocal square root loads its operand registers in every idle cycle
rather than on ``start``, because a start never meets a busy unit. The pivot
start from the engine's delay line then drives only the unit's control.


Sequencer
=========

The sequencer issues two kinds of item. The diagonal pass D(j) reads row j,
chunks 0 to j/8. The pair item P(j,q) reads rows 2q and 2q+1, chunks 0 to j/8.
Both take n(j) = j/8 + 1 reads.

Streams
-------

Read slots are the even cycles. Slot t belongs to stream A if t mod 4 = 0 and
to stream B if t mod 4 = 2. An item started in a stream takes one read in
each of that stream's next n(j) slots, in chunk order and with no gap. This
keeps each row's accumulator loop regular, since consecutive chunks of a row
are four cycles apart.

Row order
---------

Column j issues first the pair that holds row j+1, q = (j+1)/2, so that
L(j+1,j) is among the first results. The diagonal pair q = j/2 follows if it
is a different pair (odd j), and then the remaining pairs in increasing q up
to 31. Column 63 has only pair 31. Every pair from the diagonal pair down is
issued, both rows against the current pivot row.

Issue policy
------------

At each slot whose stream is free, the sequencer issues the first of the
following that is allowed, and never issues items out of this order.

1. The diagonal pass D(jd) of the next column. jd is 0 at tile start, and
   becomes j+1 once the first pair of the current column j has been issued.
   It is allowed when all of these hold:

   - DATA. For jd >= 1, the read of the chunk that holds column jd-1 (at
     t + 4((jd-1)/8)) comes after the write of pair jd/2 in column jd-1.
   - PIVOT. No read of column jd-2 remains to be issued, so pivot buffer
     jd mod 2 is free.
   - TURN. The reads of column j not yet issued (the rest of started items
     plus n(j) for each unstarted pair) are at most LEFT[n(jd)].

2. The next pair P(j,q) of the current column, when both of these hold:

   - RSQRT. t >= start of D(j) + 24, so that its scaling meets r(j).
   - RAW. Its read of the chunk that holds column j-1 (at t + 4((j-1)/8))
     comes after the write of pair q in column j-1, if that write is still
     pending.

   The current column advances to j+1 once all of its pairs have been issued
   and D(j+1) has been issued.

3. Otherwise the slot stays empty.

LEFT is a table of eight constants calibrated by the schedule model
(``model/schedule.py``) so that every column turnaround is at most 53 cycles,
two below the limit, at the least tile time.

.. list-table:: LEFT[n], reads of the current column that may remain when D(jd) issues
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - n(jd)
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``LANES`` = 8
     - 11
     - 11
     - 11
     - 10
     - 11
     - 11
     - 10
     - 6
   * - ``LANES`` = 4
     - 11
     - 10
     - 10
     - 6
     - 6
     - 6
     - 6
     - 6

Derived bounds
--------------

Row latency. Every row is written 25 cycles after its last read, because a
pair's two rows come from the same reads and the row path has no queue. This
includes the diagonal row, which is written by its pair in the row pass, and
the +0.0 above the diagonal for odd j. The limit is 26, so 1 cycle is spare.
Reads are even and writes odd, so the row latency must be odd. The next
figure below the limit would be 23.

Column turnaround. We count it from the last read of D(j) to the write of
L(j+1,j), which is the first pair of column j. D(j) and that pair both have
n(j) reads four cycles apart. With d0 and p0 their first reads, the last reads
are d0 + 4(n-1) and p0 + 4(n-1), and the write follows the pair's last read
by 25 cycles, so

::

   turnaround(j) = 25 + (p0 - d0)

The chunk count cancels. The accumulator and the subtractor delay s(j,j) and
the rows alike, so RSQRT still gives p0 - d0 >= 24, and no column turns
around in fewer than 49 cycles. The limit of 55 allows p0 - d0 up to 30.
TURN bounds the work of column j-1 that stands between D(j) and the first
pair of column j, and LEFT is chosen to keep p0 - d0 at 28 or less. The
schedule model gives these figures at ``LANES`` = 8:

.. list-table:: Column turnaround by chunk count (schedule model)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - n(j)
     - Columns
     - p0 - d0
     - Turnaround
     - Limit
   * - 1
     - 0 to 7
     - 24
     - 49
     - 55
   * - 2
     - 8 to 15
     - 24 to 26
     - 49 to 51
     - 55
   * - 3
     - 16 to 23
     - 24 to 26
     - 49 to 51
     - 55
   * - 4
     - 24 to 31
     - 26
     - 51
     - 55
   * - 5
     - 32 to 39
     - 24 to 26
     - 49 to 51
     - 55
   * - 6
     - 40 to 47
     - 24 to 26
     - 49 to 51
     - 55
   * - 7
     - 48 to 55
     - 28
     - 53
     - 55
   * - 8
     - 56 to 62
     - 26
     - 51
     - 55

The worst columns are 48 to 55 at 53 cycles.

Read after write between columns. A read in cycle t sees a write of cycle w
only if w < t, and since reads are even and writes odd the two never
coincide. DATA orders the pivot row's read after L(jd, jd-1) is written, and
RAW orders each pair's read after its own column-(j-1) word is written. The
model checks this for every read of every column that the read carries.

Write once. Each word of a pair at or below the diagonal pair is written
exactly once per column, and pairs above it are not written. The model checks
this, and the testbench repeats the check on the RTL.

Pivot buffer and reciprocal square root. Column j's last use of
P[j mod 2] comes before D(j+2) overwrites it (PIVOT), r(j) is not replaced
by r(j+2) before column j's last scaling, and successive reciprocal square
root starts are at least 25 cycles apart. The model checks all three.

Tile time
---------

The tile time runs from the first read to the last write. Every read slot
carries one read unless a rule holds it back, so

::

   tile time = 2 x (reads + empty slots) + 24
   reads     = sum over j of n(j) x (pairs(j) + 1)

where pairs(j) = 32 - j/2 is the number of pairs at or below the diagonal
pair. The pair reads sum to 3,408 and the diagonal passes to 288, 3,696 reads
or 7,392 cycles. Empty slots come from DATA in the first columns, from RSQRT
at column starts, from TURN in the columns whose turnaround binds (none at
``LANES`` = 8) and from the end of the tile. The schedule model finds 58
empty slots (5 DATA, 47 RSQRT, 6 at the end), so the tile time is 7,532 cycles at
``LANES`` = 8, 98.5% of the slots in use. The latency checker measures the
same 7,532 cycles on the engine RTL. With a load and an unload hidden,
a tile leaves every 7,537 cycles, the tile time and five cycles of hand-over
between the buffers (interface specification, section Handshake), against the
limit of 10,000. The testbench's workload run measures this figure.


Sizing: LANES = 4
=================

``LANES`` is 8 or 4, because 16 macros hold no other bank count. At four
lanes a buffer has four banks of two macros. Columns j with j mod 4 = b go to
bank b, and inside the bank to macro (j/4) mod 2.

A chunk is still eight columns, processed as two half-chunks (8c to 8c+3,
then 8c+4 to 8c+7) that take one read each. Each half goes through a two-level
tree of four lanes, and the two half sums are added before the accumulator,
which gives t(c) in the same order as at eight lanes. Results are therefore
identical at both sizes, and the model has one arithmetic for both.

The half-sum add takes the place of the third tree level, and the row path
from the last read (the second half) is the same 25 cycles. A row gets a chunk
every eight cycles. How the half-sum adder and the accumulator keep four-cycle
loops without register-only stages is described in section Four-lane
derivative. The schedule model gives 14,960 cycles of tile time and a worst turnaround of 51
cycles at four lanes. The 10,000-cycle throughput target applies to eight lanes, and four
lanes are accepted at twice the tile time. Four lanes remove about 40% of the
cells by the first estimate, and 17% by the trial synthesis (section
Four-lane derivative).


Clock domains and crossings
===========================

``clk`` (833 ps) runs everything except the register file. ``cfg_clk``
(4.0 ns) runs the register file and the shadow copies of core status at the
west end. The two are asynchronous. Every synchronizer is a ``cfu_sync``
instance of three flops with nothing between the stages, and every crossing is
one of the following.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Crossing
     - Direction
     - Scheme
   * - ENABLE
     - cfg to core
     - level through a three-flop synchronizer
   * - Error clear
     - cfg to core
     - a level request through a synchronizer, with the tile number held
       stable while it is high. The core marks the clear as applied in the
       snapshot, and the request falls only after a snapshot shows it
   * - Status snapshot
     - core to cfg
     - the core samples every status field at one ``clk`` edge, holds them and
       toggles a request, the configuration side captures them after the
       synchronized toggle and toggles an acknowledge back
   * - Reset state
     - both ways
     - each domain's reset through a synchronizer into the other domain

The held snapshot fields and the clear's tile number are the only multi-bit
crossings, and both are qualified by a synchronized handshake signal, so no
bus is sampled while it changes. The snapshot repeats continuously. The
resulting bound on the age of a status read is given in the interface
specification (section Status shadows).


Resets
======

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and
asynchronous at the pins. Each enters a ``cfu_reset_sync`` in its own domain,
three flops with asynchronous assertion and synchronous release, whose output
we call ``rst`` and ``cfg_rst``. All other logic uses a synchronous active-high
reset. ASAP7's scan flops have no asynchronous reset, so no other flop uses
one.

- A reset asserts in its domain at once. The outputs that signal a transfer
  or a state (``tin_ready``, ``tout_valid``, ``done``, ``error``, ``reg_ack``
  and ``reg_rdata``) are gated with ``rst`` or ``cfg_rst`` and drop without
  waiting for an edge, so no transfer can complete at the first edge of a
  reset. ``reg_rdata`` is gated with ``reg_ack``.
- The registers behind a clock gate see the reset because every gate enable is
  ORed with the reset register of its bank pair or lane.
- Each domain's reset reaches the other domain through a synchronizer, where
  it clears that domain's half of every handshake. The core drops its snapshot
  request and its record of an applied clear, and the configuration side drops
  its acknowledge, its clear request and the mark that its shadow is current.
  A handshake restarts only when both sides are out of reset. Both crossings
  start at the synchronizer outputs.

Reset tree
----------

No flop may drive more than 24 loads, so ``rst`` reaches the core's registers
through reset registers, each a plain scan flop that drives one unit, bank
pair or lane and is placed with its loads. Every unit has its own reset
registers and uses ``rst`` itself only to gate its ports and to disable its
assertions. The store and the engine drive no ports and take ``rst`` through
one more register, in the store itself and in the top level for the engine.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Branch
     - Level
     - Registers
   * - Tile in
     - 1
     - handshake and beat count, tile number, bank write valids
   * - Tile out
     - 1
     - read issue, skid buffer and output register, stream beat count
   * - Status
     - 1
     - levels and handshakes, each half of TILE_COUNT and TILE_CYCLES, the
       FIRST and LATEST records
   * - Store
     - 2
     - buffer states, and one for each bank pair with its two macro gates
   * - Engine
     - 2
     - sequencer with the first-chunk delay, the pivot and parity delays, the
       row tail, the write-back, and one for each bank column with its lane and
       channel registers

Registers whose value is never used before it is written have no reset: the
status snapshot and the shadow copies of it, the factorization timer, the
write tags of the engine and the data selects of the store and the streams.
The write-back ignores the write tags for 31 cycles after its reset, which is
longer than their delay line, and the first write of a factorization comes at
least 52 cycles after its start (the diagonal pass of column 0 reads at the
third cycle, its first pair 24 cycles later, and the row latency is 25). The configuration domain has 8 reset loads, so
``cfg_rst`` needs no tree.

Counted in ``clk`` edges, with the first edge after the pin changes as edge 1
(on release only if the edge meets the synchronizer's recovery time):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - ``rst``
     - at once
     - falls at edge 3
   * - Registers of tile in, tile out and status
     - reset at edge 2
     - run from edge 5
   * - Registers of the store and the engine, gated ones included
     - reset at edge 3
     - run from edge 6
   * - Macros
     - see their reset inputs at edge 4
     -

So ``tin_ready`` rises after edge 5 and the first beat can transfer at edge 6.
The configuration domain has no tree and keeps its three release edges.

Minimum reset length
--------------------

A reset must last until the other domain has seen it and cleared its half of
the handshakes. If the configuration side missed a short core reset, for
example, its acknowledge would keep a value that the core's cleared request no
longer matches, and no snapshot would ever be taken again. The chain is
counted in cycles of the other domain's clock:

- one cycle for the reset state to be sampled, since a level that changes just
  after an edge is first captured at the next one,
- three cycles through the synchronizer,
- one cycle for the receiving side to clear its handshake registers.

That is five cycles of the other clock. After that the side in reset must
also see the other side's cleared handshake signal through its own
synchronizer before it is released, which its release edges and one more
cycle cover. The release takes three edges in the synchronizer and, in the
core, one more in the reset tree. The bounds are therefore

::

   rst_n low     >= 5 x T(cfg_clk) + T(clk)
   cfg_rst_n low >= 5 x T(clk) + T(cfg_clk)

In the core domain itself a reset also needs four ``clk`` edges to reach every
register and macro through the tree and the gates (see Reset tree). We round
up to one figure for both resets, with margin:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Reset
     - Derived, ``func`` / ``shift``
     - Specified minimum low time
     - At the nominal clocks
   * - ``rst_n``
     - 20.8 ns / 60 ns
     - 8 ``cfg_clk`` cycles and 16 ``clk`` cycles, whichever is longer
     - 32 ns (160 ns in ``shift``)
   * - ``cfg_rst_n``
     - 8.2 ns / 60 ns
     - 8 ``cfg_clk`` cycles and 16 ``clk`` cycles, whichever is longer
     - 32 ns (160 ns in ``shift``)

The testbench applies resets of exactly this length, alone and together, at
random phases of both clocks. What each reset does at the ports is given in
the interface specification.


Clock gates
===========

Every clock gate is a ``cfu_clock_gate`` instance, with ``scan_en`` as its test
enable. ICG cells are on the platform's dont-use list, so the wrapper names
the cell.

- Macro gates. Each of the 16 macros has its own gate, enabled while its buffer
  is loading, factoring or unloading, and during the core reset.
- Lane gates. Each lane's multiply pipeline registers sit behind one gate,
  enabled while any issued chunk slot is in flight in the lane, and during the
  core reset. The pivot-row buffers, the mask and the valid bits that the
  gate enable is derived from are outside it.

A gate that drives a macro clock pin alone gets no clock tree behind it, so
the gate itself must meet the 60 ps clock-pin slew limit at the typical
corner. The pin is 25 fF. From the cell library's tables at 40 ps input slew:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Slew at 25 fF, TT
     - At 30 fF, TT
     - At 25 fF, SS
   * - ICGx1_ASAP7_75t_L
     - 187 ps
     - 224 ps
     - 291 ps
   * - ICGx4_ASAP7_75t_L
     - 51 ps
     - 60 ps
     - 78 ps
   * - ICGx8DC_ASAP7_75t_L
     - 27 ps
     - 31 ps
     - 41 ps

The wrapper therefore uses ICGx8DC_ASAP7_75t_L for the macro gates, which
leaves about 30 ps of margin at TT with 5 fF of wire, and ICGx2_ASAP7_75t_L
for the lane gates, which drive a buffered tree. The gate is placed in the
bank's channel next to the macro clock pin, to keep the wire short. ICGx4
would reach the limit with 5 fF of wire and is not used.


Scan
====

The scan ports (``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``) exist in the
RTL, where ``scan_out`` is tied low and ``scan_in`` is unused. The flow replaces
the flops by scan flops after the floorplan and stitches 16 chains by location
after the first global placement.

- Each chain stays within one clock domain. Chains 0 to 14 hold the core's
  flops and chain 15 the configuration domain's.
- Each core chain takes one horizontal band of the block. It runs east through
  the lower half of the band and back west through the upper half, so both of
  its ports are on the west edge with the other scan pins.
- The flop copies that the flow adds after global placement (section
  Implementation) are stitched like every other scan flop, so each sits on a
  chain of its own clock domain.
- Synchronizer and reset synchronizer flops and the macros are not scanned,
  and no chain ends on a synchronizer's first stage. The registers of the
  reset tree are plain flops and are scanned.
- In the ``shift`` mode both clock ports run at 10 ns and ``scan_en`` is 1, which
  opens every clock gate through its test enable.

The trial synthesis has 15,770 flops. About 180 of them are in the
configuration domain and about 40 are synchronizer stages, so the 15 core
chains hold about 1,040 flops each and one load takes about 10.4 us at
100 MHz. The configuration chain is about 180 flops. Both counts are
estimates until the scan netlist exists.


Floorplan
=========

Outline
-------

The die is a 4:1 rectangle with its long edges north and south, and the core
sits 2.16 um inside it (eight rows, and a whole number of M4 tracks). The core
is sized from the synthesized area at 62% utilization (cells, taps and macros
over the core area) and fixed at RTL freeze. ``flow/outline.py`` computes it
from the netlist and the LEF sizes, snapped to rows and sites:

::

   core area = (cell area + macro area) / 0.62
   die width = 4 x die height

The macros are 16 x 16.72 x 42.0 um = 11,236 um2. The trial synthesis (LVT,
before the scan swap, timing not yet met) gives 76,557 cells with 15,770
flops and 10,913 um2 of cell area, close to the first estimate of 85,000
cells and 11,000 um2.

.. list-table:: Outline against the macro row
   :header-rows: 1
   :widths: 34 16 26 24

   * - Case
     - Cell area
     - Die, core
     - Channels
   * - Trial synthesis, ``LANES`` = 8
     - 10,913 um2
     - 388.8 x 97.2, 384.5 x 92.9 um
     - 14.6 um available, 14 used
   * - Same with scan flops (estimate)
     - 12,059 um2
     - 398.6 x 99.6, 394.3 x 95.3 um
     - 15.8 um available, 14 used
   * - ``LANES`` = 4, 40% fewer cells (estimate)
     - 6,548 um2
     - 350.0 x 87.5, 345.7 x 83.2 um
     - 9.8 um, the row does not fit

The macro row needs 16 x 16.72 um = 267.5 um of macros and eight channels of
10 to 14 um. The channel width is (core width - 267.5)/8, at most 14 um, and
what is left over stays at the ends of the row. The scan flop (SDFHx1,
0.365 um2) is 25% larger than the plain flop of the trial (0.292 um2), so the
scan swap adds about 1,150 um2. At the outline of the plain netlist that is a
utilization of about 65%, which is why the outline is taken from the netlist
that includes the scan swap.

Where the core is narrower than the row (four lanes, or a smaller synthesized
area), buffer 1 moves to a second row along the south edge, the channels stay
at 10 um or more, and the utilization stays at 62%. The outline script stops
with an error in that case, so the four-lane floorplan is not yet written.

RTL freeze
----------

The RTL was frozen at commit f7fc26f. Its synthesized netlist has 79,408 cells
and 11,617.1 um2 of cell area, so the outline is now fixed at:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 400.032 x 100.008 um, 40,006.4 um2, 4:1, long edges north and south
   * - Core
     - 395.712 x 93.150 um, 36,860.6 um2
   * - Utilization at the floorplan
     - 62.0% (cells and macros over the core)
   * - Channels between macro pairs
     - 14.0 um

The flow configuration holds these figures instead of deriving them. From now
on an RTL change needs a reason from a report, a review finding or a failing
test, and coverage is part of CI.

The four-lane derivative ``cfu_lanes4`` (section Four-lane derivative) froze its
RTL at commit 2e5d00c, which brought the four-cycle loops. Its first full pass
(run 022) called for no RTL change: its misses lay on wires into and out of the
macros and in the placement of the lanes, which the flow mended (runs 023 and 024). Its synthesized netlist has 65,439
cells and 9,552.4 um2 of cell area, and its outline is fixed in
``flow/lanes4/config.mk`` at:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item (``cfu_lanes4``)
     - Value
   * - Die
     - 381.780 x 95.445 um, 36,439.0 um2, 4:1, long edges north and south
   * - Core
     - 377.460 x 88.830 um, 33,529.8 um2
   * - Utilization at the floorplan
     - 62.0% (cells and macros over the core), 66.7% placed (run 021)
   * - Macros
     - one row along the north edge, eight facing pairs in the order 0, 4,
       1, 5, 2, 6, 3, 7 from west to east, buffer-0 macro mirrored
   * - Channels between macro pairs
     - 13.74 um
   * - West pins
     - from 1 um above the die's south edge, because the 118 pins need
       45.3 um and the core's part of the edge below the macro row has 42.8 um

The eight-lane RTL of that commit still gave release 1.0's synthesized netlist
byte for byte.

Base-layer revision 2 froze the RTL of both blocks again, at commit 87cdc51
(RTL and synthesis script). We kept the outlines above for both blocks rather
than derive them from the new netlists, so only the utilization at the
floorplan moves:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Revision 2
     - ``cfu``
     - ``cfu_lanes4``
   * - Synthesized netlist
     - 78,768 cells, 11,528.3 um2
     - 66,215 cells, 9,655.5 um2
   * - Netlist sha256
     - c98fb3cd9b35b9a99980038e51e9d0413a89d70f0b4dcb5378d79eefab186a59
     - 20527fbae7461c3d69afcad694faa31bf62d138dbcec4788617c769ed4143482
   * - Utilization at the floorplan
     - 61.8%
     - 62.3%

The rules above apply to this RTL, and ``make rtl-unchanged`` holds the
eight-lane netlist to its hash (section Project checks). CI runs it as ``make
rtl-unchanged-ci``, which synthesizes into ``cfu``'s own flow folder, so the
layout is built from the netlist that was checked. No target checks the
four-lane hash, which is kept for comparison.

Macro row
---------

- The macros form one row along the north edge of the core, flush with it,
  as eight facing pairs in bank order from west to east. The row is centred,
  so at the trial outline 2.5 um are left at each end (``flow/macros.tcl``).
- A macro's pins are all on M4 along one 42 um edge. In pair b the buffer-0
  macro is mirrored (pins east) and the buffer-1 macro is unmirrored (pins
  west), so the pins of both face the channel between them.
- The channel holds bank b's per-bank address and enable registers, the
  write-data and read muxes, the two macro clock gates and bank b's slice of
  the tile-in even-row buffer (256 flops). We estimate about 250 um2 of cells
  a channel, 43% of a 14 um channel.
- The pairs abut back to back, so the macros' blank edges touch and no
  channel is wasted on them.
- Rows are cut 2 um clear of the macros. Every row piece, including the short
  ones in the channels, gets a tap at each end and one every 25 um, inside
  the 30 um that sign-off allows. The stock tap insertion would leave rows
  under 14 um beside a macro without taps.

Logic region
------------

The region south of the macro row (about 51 um high at the trial outline) holds
lane b under pair b, so a lane's read data travels a few microns from its
channel. The tree adders sit between the lanes they join. The last tree
level, the accumulator, the subtractor, the reciprocal square root, the
scaling multiplier and the sequencer sit at the centre of the strip, between
lanes 3 and 4. The tile-out skid buffer and output register are sliced by
bank and sit along the south edge below their lanes. The configuration domain
sits at the west end behind its pins.

The bank address, enable, valid and row-index registers are duplicated in each
channel and fed from the sequencer through one pipeline stage, and the write
data travels from the centre to the channels the same way. No flop therefore
drives a load across the full strip, and the 24-load fanout limit is met by
construction before the post-placement duplication.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Pins
     - Edge
     - Layers
     - Placement
   * - ``tin_data[32b+31:32b]``
     - north
     - M5, M7
     - above channel b, 0.384 um apart
   * - ``tin_valid``, ``tin_ready``
     - north
     - M5, M7
     - middle of the edge
   * - ``tout_data[32b+31:32b]``
     - south
     - M5, M7
     - below pair b (lane b), 0.768 um apart
   * - ``tout_valid``, ``tout_ready``
     - south
     - M5, M7
     - middle of the edge
   * - register port, ``clk``, ``cfg_clk``, resets, scan, ``done``, ``error``
     - west
     - M4, M6
     - 118 pins below the macro row, 0.384 um apart

The west pins stay clear of the macro row's part of the edge, where M4 is
blocked by the first macro.

Routing layers
--------------

Signals use M1 to M7. M8 and M9 stay empty for the top's power grid. The
macros obstruct M1 to M4 over their full area, so M5 to M7 cross them.


Power grid
==========

The grid (``flow/pdn.tcl``) uses M1 and M2 rails along the rows, M5 straps
across the core and over the macros (where they join the macros' M4 supply
rails), M6 straps, and M7 straps that are the block's supply pins. The top
connects its M8 straps to the M7 pins. The vias between M6 and M7 take an
80 nm cut pitch, because the generator's default arrays break the cut spacing
above M6.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Width
     - Pitch (VDD and VSS pair)
     - Direction
   * - M1, M2
     - 0.018 um
     - rows, 0.54 um a net
     - horizontal
   * - M5
     - 0.12 um
     - 5.4 um
     - vertical
   * - M6
     - 0.288 um
     - 5.4 um
     - horizontal
   * - M7 (pins)
     - 0.544 um
     - 21.6 um
     - vertical

Current
-------

The static drop is judged at the typical corner, 0.7 V, so 3% is 21 mV on
each of VDD and VSS. The current is an estimate until the workload run gives
the power.

- Macros: 16 x 2 mW = 32 mW, or 2.9 mA a macro, 4.1 uA/um2 over its
  702 um2.
- Logic: about 60 mW at 1.2 GHz. This assumes the trial's 15,770 flops at
  about 1.8 uW each with their clock pins, a clock tree of half that, and
  about 20 mW in the combinational cells. It is an estimate, and clock gating
  only lowers it.
- Total: about 92 mW, or 130 mA, over the 35,700 um2 core. That is
  3.6 uA/um2 on average, and we design for 5 uA/um2 to leave room for the
  estimate.

Drop
----

The M7 pins are the feed points. With J the current density, a strap of
resistance r per micron that collects J over a width w between feeds at pitch
P drops J w r P^2/8 at its middle, and a via carries J times the area it
serves. The sheet resistances come from the platform's extraction table and
are estimates, since the kit's technology LEF carries none. We count one cut
a level below M5, two between M5 and M6 and four between M6 and M7, fewer than
the arrays hold.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Part
     - Span
     - Resistance
     - Drop at 5 uA/um2
   * - M1 and M2 rails
     - between M5 straps, 5.4 um
     - 27.9 ohm/um
     - 0.3 mV
   * - Via stack M2 to M5
     - every rail crossing
     - 46 ohm
     - 0.7 mV
   * - M5 straps
     - between M6 straps, 5.4 um
     - 3.9 ohm/um
     - 0.4 mV
   * - V5 at M5 and M6 crossings
     -
     - 5.9 ohm
     - 0.9 mV
   * - M6 straps
     - between M7 straps, 21.6 um
     - 1.3 ohm/um
     - 2.1 mV
   * - V6 at M6 and M7 crossings
     -
     - 2.1 ohm
     - 1.2 mV
   * - Total
     -
     -
     - 5.5 mV, 0.8%

The block uses about a quarter of the 3% limit at these pitches. The rest
covers the current estimate, the macros' internal grid, which the abstract
does not show, and the top's share, which adds to the block's drop. The
M6 span between M7 straps dominates and grows with the square of the M7
pitch, so the M7 pitch is the one that breaks the limit first. With M7 straps
43.2 um apart and M5 and M6 at 10.8 um the same sum reaches about 30 mV, over
the limit. The sign-off drop analysis replaces this estimate, and the M5 pitch
is the one to open first if routing needs tracks.


Clock plan
==========

``clk`` enters at the west end. The flow's tree builder builds one tree for the
whole block from BUFx4, BUFx8 and BUFx12 cells, and the root levels that it gives
a non-default rule are routed at double spacing. ``cfg_clk`` has a small tree of
its own at the west end. Each lane gate drives its own subtree, and each macro
clock pin is driven by its own gate (section Clock gates).

The tree builder would balance each macro gate like a register, so the macro
pins would come about 15 ps after the registers. After the tree is built, each
gate moves one level up its branch, to the input net of its leaf buffer, which
puts the macro pins a little ahead of the registers. The port budgets are then
read again from the mean register arrival, and setup and hold are repaired at
both corners with a 10 ps hold margin.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Run 016
   * - insertion of ``clk`` at SS (mean register arrival)
     - about 300 ps
     - 311 ps
   * - skew among the port registers of ``clk``, FF
     - 30 ps
     - 28.6 ps
   * - skew over all registers
     -
     - 43.6 ps
   * - macro clock lead over the registers, SS
     - (see below)
     - 6 to 28 ps
   * - hold buffers added (tree step and global routing)
     -
     - 3,231
   * - clock power on the workload, TT
     -
     - 10.6 mW

The lead figure is the flow's timer on its own parasitics. The other figures
are sign-off's (insertion, skew, power) or counted in the final netlist (hold
buffers).

We first planned a buffered trunk with a double-width, double-spacing rule
along the boundary between the macro row and the logic region, and macro pins
about 50 ps ahead of the registers. Neither was kept:

- The trunk was built (run 005). The tree builder then built each tap's net
  as a tree of its own and balanced none against the others, so the register
  latency spread over 133 ps against 34 ps with the stock tree, and hold repair
  took 5,888 buffers against 3,599. ASAP7's width tables have no double width
  on the routing layers, so the rule can only double the spacing.
- A 50 ps lead does not pay. On the final layout (run 016, flow parasitics at
  SS) the worst setup path into the macros has +18.9 ps and the worst out of
  their read data +15.1 ps, against +13.2 ps for the whole block. A larger lead
  moves slack from the write paths to the read paths, one for one, so another
  22 to 44 ps would leave the writes negative. Hold at the macro inputs has
  +16.3 ps at FF with the present lead, so it needs none either. Moving the
  gates two levels up loaded the upper nets, which were shared by up to seven
  gates, and the registers' mean arrival rose from 328 to 343 ps (run 006).

The macros have a typical view only, so every timing figure through them is an
estimate, and they take a 10% derate in sign-off.


Four-lane derivative
====================

``cfu_lanes4`` is the same unit with ``LANES`` = 4, hardened as a second
block of this repository. It keeps the clocks, modes, ports, port budgets,
layers, pin sides, Vt rule, IR-drop limit and latency limits of ``cfu``, and
has its own 4:1 outline at 62% utilization. The tile-time limit is 20,000
cycles, twice the eight-lane one. Its top module is ``cfu``'s top with
``LANES`` fixed at 4 and a name of its own, so that the two blocks' cells and
views can sit in one library. ``scripts/lanes4_top.py`` writes it from
``rtl/cfu.sv``, and every other module is shared.

The eight-lane design must not move. Every RTL change for four lanes stays
inside the ``LANES == 4`` branches of the generate blocks, the eight-lane RTL
is proved equal to the released one, and the eight-lane synthesized netlist
must come out unchanged.

Size
----

The trial synthesis of the released RTL at ``LANES`` = 4 (same script, LVT,
before the scan swap) and the synthesis of the derivative with the loops below
give:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Cells
     - Flops
     - Cell area
   * - ``cfu``, RTL freeze
     - 79,408
     - 17,596
     - 11,617 um2
   * - ``LANES`` = 4, trial
     - 65,664
     - 15,683
     - 9,710 um2
   * - ``cfu_lanes4`` with the four-cycle loops
     - 65,439
     - 15,493
     - 9,552 um2

Four lanes remove 18% of the cells, not the 40% of the first estimate. Only
four multipliers and three tree adders go. The tile store's even-row buffer
(2,048 flops), the tile-out skid buffer, the bank and write-back registers
in the channels, the accumulator, the row tail with its delay lines, the
reciprocal square root and the sequencer do not depend on the lane count,
and they hold most of the flops. The cell ceiling of 102,000 is far above
either figure.

Accumulator loop at four lanes
------------------------------

At four lanes a row gets one half-chunk sum every four cycles and one chunk
sum t(c) every eight. The released RTL delays the first half-sum by four
register-only stages before the half-sum adder, and closes the accumulator's
loop through its four-stage adder and four more register-only stages. Those
eight registers would keep about 700 ps of slack against about 40 ps in the
adder stages, so the per-stage slack rule could not hold (review finding C2).

Both loops become four cycles long, the length of a four-stage adder, so that
every register in them ends an adder stage. This removes 256 register-only
flops and adds 66 for the new stage, the tags and the select copies (190 fewer
in all):

- The half-sum adder has four stages and feeds its own result back. When a
  row's first half-sum h0 arrives, its left operand is forced to -0.0, and it
  puts out h0 four cycles later, just as the second half-sum h1 arrives. It
  then adds h0 + h1, in the operand order of the released RTL.
- The accumulator keeps its four-stage adder with the sum fed straight back,
  as at eight lanes. In the cycle where the half-sum adder puts out h0 alone,
  the accumulator's term is forced to -0.0, so the row's partial sum passes
  through unchanged. In the cycle of t(c) it adds t(c) as before, and the
  first chunk still starts from +0.0.
- A one-bit tag travels beside the half-sums to mark the first half, from the
  read that the sequencer issued.

The loops rely on the stream rule of section Streams: an item takes one read
in each of its stream's next slots with no gap, so at four lanes a row's two
half-chunks are read exactly four cycles apart, and its chunks eight cycles
apart. An empty slot can only fall between two items. Its data may pass
through either loop, but the next item's first half-chunk forces the half-sum
adder's left operand, and its first chunk starts the accumulator from +0.0,
so no stale value reaches a result. An assertion checks that every first-half
read is followed by the second-half read of the same pair four cycles later.

Adding -0.0 returns the other operand unchanged for every value the adders
can see, signed zeros included (+0.0 + -0.0 is +0.0, and -0.0 + -0.0 is
-0.0), while adding +0.0 would turn a -0.0 into +0.0. The results are
therefore bit-exact to the model, which has one arithmetic for both sizes.

The half-sum adder's extra stage is taken back in the subtractor, which has
three stages at four lanes. At eight lanes its fourth stage only moved the
write onto an odd cycle. The row path therefore stays at 25 cycles:

.. list-table:: Stage table at ``LANES`` = 4, from the read cycle t of the second half-chunk
   :header-rows: 1
   :widths: 50 25 25

   * - Stage group
     - Cycles (even row)
     - Length
   * - Read data, read mux and multiply
     - t+1 to t+3
     - 3
   * - Tree level 1
     - t+4 to t+6
     - 3
   * - Tree level 2
     - t+7 to t+9
     - 3
   * - Half-sum adder, h0 + h1
     - t+10 to t+13
     - 4
   * - Accumulate
     - t+14 to t+17
     - 4
   * - Subtract, s = A - acc
     - t+18 to t+20
     - 3
   * - Scale, L = s x r(j)
     - t+21 to t+23
     - 3
   * - Odd row of the pair, write slot
     - t+24, t+25
     - 2
   * - Row latency
     - 25
     - limit 26

At four lanes a row's last chunk is read in two half-chunks, at t-4 and t.
Only the read at t completes the chunk, so the row latency is counted from it,
as the latency check and the schedule model do. Counted from the first half,
the same path would give 29 cycles, and no stage could give back three.

s(j,j) leaves the subtractor at t+20 as at eight lanes, so the reciprocal
square root, the sequencer's issue rules and the schedule do not change. The
schedule model gives these figures at four lanes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (schedule model, ``LANES`` = 4)
     - Value
     - Limit
   * - Row latency
     - 25 cycles
     - 26
   * - Worst column turnaround (column 8)
     - 51 cycles
     - 55
   * - Tile time
     - 14,960 cycles
     - 20,000
   * - Read slots used
     - 7,392 of 7,468
     -

The per-stage slack script finds each unit's ranks by their register names,
so at four lanes the half-sum adder has four ranks and the subtractor three.

Floorplan
---------

The trial netlist gives a die of 383.508 x 95.877 um and a core of
379.188 x 89.100 um at 62%. A fakeram_256x64 is 16.72 x 42.0 um. Data comes
in at the north edge for both buffers, leaves at the south edge from both,
and at four lanes lane b reads the macros of column classes b and b+4 (the
two halves of a chunk) of the factoring buffer.

.. list-table:: Macro arrangements in the trial core
   :header-rows: 1
   :widths: 28 36 36

   * - Arrangement
     - Fit
     - Data flow
   * - One row along the north edge, eight facing pairs
     - 267.5 um of macros and eight channels of 13.93 um (the widest on the
       site grid, 13.96 um exactly would overrun the 379.188 um core by
       12 nm) fill the width. 47.1 um are left below the row.
     - As ``cfu``. Tile-in pins sit above their channel, tile-out pins below
       their pair, lanes under their pairs.
   * - Two rows facing each other (buffer 1 along the south edge)
     - 42 + 10 + 42 = 94 um against 89.1 um of core height. Does not fit.
     -
   * - Buffer 1 along the south edge, staggered against buffer 0
     - The macros still need 267.5 um of width, so nothing is gained.
     - Tile-in data for buffer 1 and tile-out data from buffer 0 cross the
       strip, about 50 um more wire against the 330 ps and 375 ps budgets,
       and the logic region becomes a meander 47 um high.
   * - Macros turned by 90 degrees, two rows along the north edge
     - 8 x 42 = 336 um wide and 2 x 16.72 + 10 = 43.4 um high.
     - The pins are on M4, whose tracks run east and west. Turned, they would
       lie across their own tracks and be reached only from M5. One channel
       then serves 1,120 pins.

We keep the single north row. It fits with channels nearly as wide as
``cfu``'s 14 um and keeps all of ``cfu``'s rules for pins, channels, taps, grid and
orientation. The pairs are placed in the order 0, 4, 1, 5, 2, 6, 3, 7 from
west to east, so that lane b sits under the two pairs whose macros it reads,
and its read data never travels more than one pair's width. Pair k still
holds column class k of both buffers, and its channel holds bank k's
registers, muxes, gates and tile-in slice.

- Logic region. Lane b under pairs b and b+4, about 95 um wide. Tree level 1
  joins lanes 0 and 1 and lanes 2 and 3. Level 2, the half-sum adder, the
  accumulator, the row tail and the sequencer sit at the centre, between
  lanes 1 and 2. The configuration domain sits at the west end.
- Tile-in. ``tin_data[32k+31:32k]`` sits above channel k, 32 pins at
  0.384 um, 12.3 um against the 13.93 um channel. The path is the same pin,
  buffer and row-buffer flop as in ``cfu``, within 330 ps at SS.
- Tile-out. ``tout_data[32k+31:32k]`` sits below pair k, at 0.768 um. The
  output register sits along the south edge below it, as in ``cfu``.
- West pins. 118 pins at 0.384 um need 45.3 um. The die's west edge below
  the macro row and its 2 um halo is 49.1 um long, down to the die corner.
  The rows alone span only 45.1 um there, so the pins are not held to the
  core's height.
- Bank control. The sequencer at the centre feeds every channel through one
  register stage. The farthest channel centre lies about 170 um away, which
  ``cfu`` already meets at about 180 um.
- Placement region. Left to itself, the placer put the row tail at the empty
  west end, since its reciprocal square root connects only to the rest of
  the row tail, and lane 0 then sat one pair east of its macros (run 021).
  The centre's units (tree, half-sum adder, accumulator, row tail, write-back,
  sequencer and its delay lines) are therefore held in one region through
  global placement, with their unnamed logic found by connection. The region
  is centred on the border between lane 1's and lane 2's pairs, spans the
  rows under the macro row, and is as wide as its cells need at the placement
  density (about 114 um). It is removed before the repairs, whose buffers
  join no region and would be kept out of it.
- Write data. The write-back registers sit at the centre and drive a macro
  in every channel, up to 190 um each way. The even half of the write data
  gets a register in each half of the strip from the flow's copy stage
  (next section), placed at the centroid of that half's macros. The odd half
  is the scaler's output register itself, whose input cone stays at the
  centre, and it met timing there (run 023).

Clock, scan and power
---------------------

- The clock plan is ``cfu``'s: the stock tree, each macro gate moved one
  level up after the tree. There are 16 macro gates and four lane gates.
  From revision 2 on, the driver of every tree net that takes a macro gate is
  made a BUFx12. The tree builder sizes a buffer for the loads it was given,
  and on revision 2's netlist a BUFx4 that took five gates with their wires to
  the channels ran at 170 ps slew and clocked banks 1, 4 and 5 up to 27 ps
  after the registers (runs 036 and 037). ``cfu`` keeps the builder's sizes.
- 16 scan chains, one in ``cfg_clk`` and 15 in ``clk``, stitched by location.
  At 15,683 flops a core chain holds about 1,045 flops.
- The grid is ``cfu``'s at the same pitches. The macros are taken at 2 mW
  each, 32 mW. The logic is estimated at 55 mW (run 017 gave about 59 mW for
  the eight-lane logic, and the removed lanes hold about a fifth of it).
  87 mW over the 33,786 um2 core is 3.7 uA/um2, under the 5 uA/um2 that the
  grid's estimate in section Power grid assumes. ``cfu`` carries about
  3.5 uA/um2 by the same count and dropped 1.51%, so we expect about 1.6%
  (11 mV) against the 3% limit.

Outline
-------

The outline follows from the frozen four-lane netlist by ``flow/outline.py``,
as for ``cfu``, and is fixed at the derivative's RTL freeze (section RTL
freeze). With the loop change the die became 381.780 x 95.445 um and the
channels 13.74 um, against 383.508 x 95.877 um and 13.93 um at the trial.


Implementation
==============

- The RTL is SystemVerilog, one module per file, pipelined for 833 ps at SS.
  The only cell instances are in ``cfu_sram``, ``cfu_clock_gate``, ``cfu_sync``,
  ``cfu_reset_sync`` and ``cfu_revision``.
- Synthesis maps to LVT first, which also gives the flops and clock buffers.
  SLVT goes only where placed timing needs it, the FP add and multiply stages
  first, and at most 25% of cells.
- RVT recovers leakage. The floorplan's timing repair already moves cells
  with slack to RVT, flops included, on ideal timing. The later repairs of
  the flow use LVT only. After routing, an ECO stage moves combinational LVT
  cells whose paths keep more than 60 ps of setup slack to their RVT twins,
  which have the same footprint, so no wire changes. Swaps go from the
  largest slack down, and a swap that takes a path below the margin is
  undone. This also evens out the slack of the pipeline stages.
- No flop may drive more than 24 loads, scan excluded. The RTL already copies
  the registers that drive whole banks, lanes or buses (section Register
  copies), but synthesis decides how many gates each bit drives, so the flow
  copies the rest after global placement. Every flop that reaches more than
  24 loads, counted through buffers and inverters, gets copies of the same
  cell on the same clock, data and scan-enable nets. Its loads are split by
  place into groups of at most 24 by halving along the longer span, the flop
  keeps the group nearest to it, and each copy is placed at its group's
  centroid, weighted toward the loads with the least setup slack at SS. The
  latest quarter of the loads then moves to the nearest driver that has
  room. Loads that were behind an odd number of inverters get one new
  inverter per group. Synchronizer stages are never copied. The stitching
  that follows puts the copies on their own domain's chains, and the
  placement's repair and legalization and the timing repair after the clock
  tree follow. The stage writes a report of each register, its copies and
  their loads (``flop_copies.rpt``).
- Registers that ``FLOP_COPY_HALVES`` names (the derivative's even write
  data) are split by the strip's west and east halves whatever their load
  count, and both halves' drivers, the register itself too, go to their
  half's centroid. ``cfu`` names none.
- The timing repairs after the copies keep the netlist's logic (no pin swaps,
  rebuilt cones or cloned gates). Rebuilt cones hung new loads on flops and
  took one register from 24 loads at placement to 35 after the clock tree in
  run 013. The fanout check runs on the final layout, after the ECO stage.
- Every register stage in the lanes, tree, accumulator and reciprocal square
  root must end with non-negative setup slack and within 120 ps of the worst
  stage.


Functional ECO min_pivot
========================

Software that drives the solver wants to see how close a tile came to failing
before a pivot error is raised. The ECO ``min_pivot`` adds two read-only
registers to the core-status group, at both lane counts, and a revision field
in ID. The interface specification, section Registers, gives their addresses
and fields.

Release 1.2 made the change on the released routed layouts of ``cfu`` and
``cfu_lanes4``. The frozen RTL, flow scripts and constraints of release 1.1
stayed as they were, and every RTL, model and test change was a patch that
make applied to copies. From revision 2 the change is part of the sources
(section Base-layer revision 2). The patches, the ECO's sign-off
configurations and its layout script are kept at release 1.2's commit
(cdf16f2), which rebuilds the ECO layouts.

Smallest pivot
--------------

The pivot of column j is the reduced diagonal s(j,j) as the reciprocal square
root receives it, after the flush to zero. It passes when it is positive and
not NaN: sign 0, exponent not 0, and not exponent 255 with a nonzero fraction.
+inf passes. Every zero, negative value, -inf and NaN fails, which are exactly
the pivots that set the error. The bit patterns of passing pivots order like
their values, so the smallest pivot is the smallest pattern, and among equal
patterns the lowest column is kept.

- A failing pivot never enters the minimum. After a failure the later pivots
  are NaN and fail as well, so the minimum covers the columns before the first
  failure.
- With a failure in column 0 no pivot passes. MIN_PIVOT then reads 0x7FC00000,
  the canonical NaN, which no passing pivot can be, and MIN_PIVOT_INFO holds
  column 0 and the tile's number.
- The pivots are bit-exact at both lane counts, so the registers read the same
  at four and eight lanes.

Update, reads and resets
------------------------

- Both registers are updated at the ``clk`` edge at which TILE_CYCLES is
  updated for the same factorization, the edge after the engine's last write,
  and hold until the next factorization completes.
- They join the status snapshot, so they are sampled at one edge with every
  other core field and read through the same shadows, with the acknowledge
  rules of TILE_CYCLES. A read returns the shadow's snapshot, the old one or
  the new one, never a register mixed from two factorizations.
- Two reads can straddle a tile's end. To pair MIN_PIVOT with its tile,
  software reads MIN_PIVOT_INFO, MIN_PIVOT and MIN_PIVOT_INFO again, repeats
  while the two tile numbers differ or MIN_PIVOT reads 0 (no factorization has
  ended since ``rst_n``), and pairs MIN_PIVOT with the second read.
  Tile numbers restart at 0 after ``rst_n``, so the sequence does not detect a
  core reset between the reads. Software that may reset the core watches
  STATUS.core_in_reset or TILE_COUNT around the sequence.
- Writes to them are ignored and acknowledged at once. The error clear does
  not change them, and the error records are unchanged.
- ``rst_n`` sets both to 0. A core reset in mid-factorization abandons the
  tile, which never updates them, so they read 0 until a factorization
  completes after the reset. While the core is in reset they read 0 like the
  other core-status registers. ``cfg_rst_n`` alone leaves the core's values,
  and reads wait for a live snapshot as for the other core-status registers.
- ID bits 7:4 read 1 on release 1.2 and 0 on release 1.1, whose ID is
  0x43465508 (0x43465504 at four lanes) and which reads 0 at the two new
  addresses. Revision 2 reads 2 in these bits. Software tests the revision, not
  MIN_PIVOT, because a block with the ECO also reads 0 there until its first
  factorization completes. Release 1.1 gave the lane count as bits 7:0, so
  software that decoded those eight bits must now take bits 3:0.

Logic
-----

- Row tail. One cycle after each pivot start the pivot is taken from the
  subtractor's copy for the reciprocal square root into a register without an
  enable (31 bits, a pass bit and its compare with the tracker by halves),
  beside three copies of the start, so that the start itself gains only three
  loads. The two halves of the compare (below and equal for bits 30:16, below
  for bits 15:0) are registered with the pivot and joined in the next cycle,
  so the tracker's load depends on registered bits through two gates. A
  single 31-bit compare, synthesized as a ripple of 20 gates, missed setup by
  122 ps in the first ECO layout. The tracker is settled when it is compared,
  because it loads only one cycle after a pivot start and pivot starts are at
  least 24 cycles apart, which the row tail asserts. A count of pivot starts gives the
  column. Every factorization has 64 pivots, so the count wraps to 0 at its end
  and is cleared only by the reset. The first pivot of a factorization loads
  the tracker (value, pass bit and column 0) whatever it holds. A later pivot
  loads it only when it passes and its 31 bits are strictly below the
  tracker's. A failure makes every later pivot NaN, so after a failing column 0
  nothing loads again and the pass bit stays 0. The tracker keeps a
  factorization's minimum until the next one's first pivot. The next
  factorization can start a few cycles after the publish edge, and its first
  pivot is taken about 24 cycles after that start, well after the publish has
  copied the tracker.
- Status unit. Three copies of the TILE_CYCLES enable publish the value's low
  half (16 flops), its high half (15) and the column with the tile number
  (22), each group with its own reset copy of ``rst``, so that no enable or
  reset register drives more than 24 loads. When the tracker's pass bit is 0
  the publish writes 0x7FC00000 and column 0. The tile number still names the
  finished tile at that edge, since the next factorization's number is
  selected one cycle later at the earliest. The published fields join the
  snapshot registers. The snapshot's sample enable and the shadows' capture
  enable are gate outputs that the flow buffers, as for the existing fields.
- Register block. Shadow copies of the three fields, two read entries, the
  core-status range extended to 0x020, and the revision in ID.
- Crossings. None is new. The new snapshot registers are held from the
  request toggle to the acknowledge like the other ``*_s_q`` registers and
  fall under the snapshot's qualified entry, and the shadows load only on a
  capture.

Estimate
--------

We estimated the change from the RTL patch before the first ECO run.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Cells
     - Goal in the ECO's sign-off
   * - Flops: pivot taken 38, column count 6, tracker 38, publish and reset
       copies 6, published 53, snapshot 53, shadows 53
     - 247
     -
   * - Compare and pass test, tracker, publish, snapshot and shadow selects
     - 280
     -
   * - Read data and acknowledge cones, copied anew
     - 300
     -
   * - Buffers and hold buffers on the new paths
     - 200
     -
   * - Cells added
     - about 1,030
     - at most 1,500
   * - Cells removed (the old read data and acknowledge cones)
     - about 300
     - at most 600
   * - Unchanged cells resized
     - 0, repair of touched nets only
     - at most 100
   * - Unchanged cells moved
     - 0
     - 0
   * - Nets rerouted
     - about 1,600
     - at most 3,000

The nets expected to change are the new ones, the clock leaf nets that take
the new flops, the scan nets at each insertion, the outputs of the
subtractor's copy 0, the pivot start, the source of the TILE_CYCLES enable,
the tile number, the snapshot and capture enables, and the read data and
acknowledge cones. The tracker is placed beside the row tail's subtractor in
the strip's centre, the published and snapshot registers beside the status
unit, and the shadows and read entries beside the register block at the west
end.


Base-layer revision 2
=====================

Revision 2 is the next full-layer layout of ``cfu`` and ``cfu_lanes4``. It
takes the ECO ``min_pivot`` into the sources, adds clusters of spare cells
for metal-only changes after release, and drives ID's revision field from tie
cells that a metal-only change can reconnect. The outline, pins and LEF
abstract stay those of release 1.2, and the LEF and the pin table must equal
release 1.2's byte for byte, so the block drops into the top without pin or
blockage changes.

Roll-in
-------

The ECO's patches become part of the sources, and ``rtl/cfu_revision.sv`` is
added:

- RTL: ``cfu.sv``, ``cfu_engine.sv``, ``cfu_regs.sv``, ``cfu_row_tail.sv``,
  ``cfu_status.sv`` and the four-lane top, which ``make lanes4-top`` writes
  again from ``cfu.sv``.
- Model: ``cfu_model.py``, ``gen_cases.py`` and ``test_model.py``.
- Testbench: ``cfu_tb.sv`` and ``cfu_tb_model.sv``, whose expected revision
  becomes 2.
- Tests: the three min_pivot cases, ``min_pivot.txt`` and the case manifest.
- Store unit bench, which the patches had left out: its stand-in engine drives
  the new outputs with no passing pivot, the bench expects the new ID, and its
  read of an unmapped address moves from 0x01C, now MIN_PIVOT, to 0x024.
- Tie cell models: behavioural TIEHIx1 and TIELOx1 in ``tests/unit/store``,
  beside the clock gate models, which the project's own benches compile with
  the RTL. The sign-off bench writes its own models from the kit's Liberty
  functions.

The registers behave as section Functional ECO min_pivot and the interface
specification, section Registers, give them, with the fixes of review
findings M1 to M6 (Design review findings) and the tracker's compare in two
halves from run 029. Only the ID value differs from release 1.2. We take the
change into the sources because the flow builds a full-layer layout from
``rtl/``, and synthesis, equivalence, coverage and mutants should then run on
the sources, not on patched copies.

The ECO then leaves main. Its patches, its sign-off configurations and design
files, its layout script and the make targets that build them are removed, and
they stay at release 1.2's commit. The final layout is again the flow's ECO
stage (``make eco``), and ``make signoff`` and ``make signoff-lanes4`` run each
block's own configuration (``signoff/cfu.toml`` and
``signoff/cfu_lanes4.toml``) on it. Release 1.2 is rebuilt from its own
commit, cdf16f2, in a clone or a separate worktree, with ``make signoff`` and
``make signoff-lanes4`` there.

This revision is a new RTL freeze of both blocks. The RTL is frozen at
commit 87cdc51, and section RTL freeze gives its netlists. From then on the
rules of section RTL freeze apply to this RTL, and its eight-lane netlist
replaces release 1.0's as the reference of ``make rtl-unchanged``. The outline
is not derived again from the new netlists and stays at the figures of section
RTL freeze, so the utilization at the floorplan moves. The floorplan check
holds die and core to those figures, which are also the die-area goal of the
sign-off limits, and prints the utilization of the new netlist. It leaves the
spare flops (``spare_c*``) out of the chain check and requires each of them
to be on no chain.

ID reads ``{24'h434655, revision, 4'(LANES)}``. Software tells the releases
apart by bits 7:4:

.. csv-table::
   :header: "Layout", "Bits 7:4", "ID, eight lanes", "ID, four lanes", "MIN_PIVOT, MIN_PIVOT_INFO"
   :widths: 32, 14, 18, 18, 18

   Release 1.1, 0, 0x43465508, 0x43465504, "absent, read 0"
   Release 1.2 (ECO ``min_pivot``), 1, 0x43465518, 0x43465514, present
   Revision 2, 2, 0x43465528, 0x43465524, present
   Revision 3 (metal-only change ``halt_on_error``), 3, 0x43465538, 0x43465534, present
   Later metal-only changes, 4 to 15, 0x43465548 and up, 0x43465544 and up, present

Revisions 1 and 2 behave the same at every port and register apart from ID,
and each metal-only change sets the next free value.

Spare cells
-----------

Every spare cell is an LVT cell (suffix ``_ASAP7_75t_L``) in a cluster. The
mix follows the kinds that the ECO ``min_pivot`` added and the changes that a
block like this takes after release. The ECO's record (run 029) gives its
cells by role only, so the counts by master below come from a comparison of
the instances of the released and the ECO layouts of ``cfu``. SDFHx1 has no
enable and only a QN output, so most of the ECO's AO32x1 (175 of 186) are hold
multiplexers of enabled registers, and its INVx1 turn QN back into Q.

The two logic-region clusters whose centre lies within 40 um of the core's
west edge (x = 18.65 um in ``cfu``, 19.32 um in ``cfu_lanes4``) sit among the
configuration domain and the register block. These register-block clusters
carry more flops, hold multiplexers and inverters than the others.

.. csv-table:: Mix of a cluster
   :header: "Kind", "Master", "Count", "Count, register block", "Added by the ECO, ``cfu``", "Use"
   :widths: 8, 11, 9, 11, 11, 50

   sdfh, SDFHx1, 4, 6, 247, "a register or state bit (the scan flop that the flow uses for every flop)"
   inv, INVx1, 3, 5, 356, "Q from a flop's QN, or a polarity"
   invs, INVx2, 1, 1, , a stronger inverter
   nand2, NAND2x1, 2, 2, 22, a gate in a control path
   nor2, NOR2x1, 2, 2, 5, "a gate in a control path, or a reset on a spare flop's D"
   and2, AND2x2, 2, 2, 14, "a gate in a control path, an enable, or a reset on a spare flop's D"
   or2, OR2x2, 2, 2, 8, a gate in a control path
   ao32, AO32x1, 2, 4, 186, "the hold multiplexer of an enabled register bit (200 added in ``cfu_lanes4``)"
   ao332, AO332x1, 1, 1, 26, "a read data leg, the most common gate of the released read cone"
   ao22, AO22x1, 1, 1, , a multiplexer leg
   oai22, OAI22x1, 1, 1, 32, a compound gate
   ao21, AO21x1, 1, 1, 6, a compound gate
   oa21, OA21x2, 1, 1, , a compound gate
   xor2, XOR2x1, 1, 1, 1, a compare bit
   buf, BUFx2, 2, 2, 73, "a hold fix (the flow's hold buffers are BUFx2 and BUFx4)"
   bufs, BUFx4, 1, 1, , a hold fix on a longer wire
   tie, TIELOx1, 9, 11, , "ties the spare inputs, at most 8 each"

A cluster holds 27 spare cells and 9 tie cells on 14.90 um of row
(4.02 um2), and a register-block cluster 33 spare cells and 11 tie cells on
19.12 um (5.16 um2). The ECO's OR3x1 (13), OA332x1 (23, and 44 in
``cfu_lanes4``), OA22x2 (8), AND3x1 (8), AND4x1 (7), AO221x1 (6) and OA211x2
(6) are left out, because a few cells of the mix make each of them.

What the spares can serve
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares serve changes of a few gates in one place. A change the size of
the ECO ``min_pivot`` (247 flops, 1,089 cells) needs a new base-layer
revision.

A spare can lie 28.8 um from the logic it joins. The wires there and back
and the gate add about 90 to 105 ps at SS. The spares therefore serve ``cfg_clk``
logic and control paths with more than about 100 ps of setup slack. The lane
stages keep only 12 to 67 ps at 833 ps, and a change in a lane, tree or
row-tail datapath stage needs a full-layer revision.

A new register field can be built only at the west end, near the read
multiplexer. Each bit with an enable and a read leg takes a ``cfg_clk`` flop,
an AO32x1 as its hold multiplexer, an INVx1 on QN and one more AO-type gate
(AO32x1, AO332x1, AO22x1 or AO21x1) as its read leg. The two register-block
clusters hold 8 ``cfg_clk`` flops and 14 AO-type gates, so a new field has at
most 7 bits in either block. Its address decode and write strobe take the
other gates of the two clusters. After the change halt_on_error (revision 3)
a later field has at most 6 bits in either block: ``cfu`` keeps 8 ``cfg_clk``
flops and 13 AO-type gates there, and ``cfu_lanes4`` 7 flops and 12 AO-type
gates, with no OR2x2 and no OA21x2 left in its cluster c01.

Placement
~~~~~~~~~

The flow inserts the clusters at the end of the floorplan stage, after the taps
and the power grid and before global placement. Its script finds the free rows
by query (the core less the macros and their 2 um halos), so it serves both
blocks. The standard-cell area is split into rectangles:

- the logic region under the macro row, the full core width from the core's
  south edge to 2 um below the macros,
- each channel between the two macros of a pair, 2 um clear of both, from the
  logic region up to the core's north edge,
- the strips at the west and east ends beside the macro row, where the row
  leaves more than its halo.

In a rectangle of w x h we put an nx x ny grid of cluster centres, evenly
spaced, with the smallest nx x ny for which w/(2 nx) + h/(2 ny) is at most
30 um. Each cluster is packed into adjacent rows around its centre on free
legal sites, not over taps. The rule that the spare check applies to the cells
themselves is that every standard cell (fill, taps and decaps aside) lies
within 30 um, Manhattan, centre to centre, of a cluster.

.. csv-table:: Clusters of ``cfu``
   :header: "Rectangle", "w x h", "Grid", "Clusters", "Worst distance"
   :widths: 28, 22, 14, 12, 24

   logic region, 395.71 x 49.14 um, 12 x 2, 24, 16.49 + 12.29 = 28.8 um
   channels, 10.0 x 44.0 um each, 1 x 1, 8, 5.0 + 22.0 = 27.0 um
   west and east strips, 6.05 and 6.15 x 44.0 um, 1 x 1, 2, 3.1 + 22.0 = 25.1 um
   block, , , 34,

.. csv-table:: Clusters of ``cfu_lanes4``
   :header: "Rectangle", "w x h", "Grid", "Clusters", "Worst distance"
   :widths: 28, 22, 14, 12, 24

   logic region, 377.46 x 44.82 um, 11 x 2, 22, 17.16 + 11.21 = 28.4 um
   channels, 9.7 x 44.0 um each, 1 x 1, 8, 4.9 + 22.0 = 26.9 um
   block, , , 30,

One column fewer in the logic region would miss the bound, with 30.3 um for
11 x 2 in ``cfu`` and 30.1 um for 10 x 2 in ``cfu_lanes4``. ``cfu_lanes4`` has
no end strips, since its macro row leaves 0.05 and 0.16 um at the ends, inside
the halo.

In ``cfu`` the logic-region columns are 32.98 um apart from x = 18.65 um, in
rows at y = 16.3 and 40.9 um, and the other clusters sit at the middle of
their channel or strip (y = 75.2 um). The register-block clusters, the west
strip's and bank 0's channel's lie among the configuration domain, the
register block and lane 0. The columns at x = 183.5 and 216.5 um serve the
last tree level, the accumulator, the row tail and the sequencer. The other 18
logic-region clusters serve lanes 0 to 7 and the tree adders between them,
and the southern row also the tile-out registers. Each channel's cluster
serves its bank's address and enable registers, multiplexers, macro clock
gates and tile-in slice, and the east strip's cluster the east end of lane 7.

In ``cfu_lanes4`` the columns are 34.32 um apart from x = 19.32 um, in rows at
y = 15.3 and 37.7 um. The register-block clusters and bank 0's channel's are
at the west end. The columns at x = 156.6, 190.9 and 225.2 um lie in the
centre's placement region, among the tree, the half-sum adder, the
accumulator, the row tail, the write-back registers and the sequencer. The
other 14 logic-region clusters sit among lanes 0 to 3, and the channels are as
in ``cfu``.

.. csv-table:: Spare cells at the floorplan (estimate)
   :header: "Figure", "``cfu``", "``cfu_lanes4``"
   :widths: 52, 24, 24

   synthesized cell area of the ECO's patched RTL, "11,548.9 um2 (79,067 cells)", "9,799.9 um2 (66,799 cells)"
   "clusters, of them register-block", "34, 2", "30, 2"
   spare and tie cells, 930 and 310, 822 and 274
   spare flops on ``cfg_clk`` and ``clk``, 10 and 130, 8 and 116
   cluster area, 139.1 um2, 123.0 um2
   share of the synthesized cell area, 1.20%, 1.26%
   utilization without the spares, 61.81%, 62.74%
   utilization with the spares, 62.19%, 63.10%
   leakage at TT, 1.17 uW, 1.03 uW

Utilization counts cells and macros over the fixed core, as in section RTL
freeze. The cell area is the project's synthesis of the ECO's patched RTL
plus the eight revision tie cells (0.35 um2), and the cell sizes come from the
kit's LEF. The four-lane netlist grew by 247.5 um2 with the ECO, so
``cfu_lanes4`` starts above 62% even without the spares. The revision's own
netlists are smaller than these (section RTL freeze), and ``cfu_lanes4``
still starts above 62%. The other figures remain estimates until the
revision's floorplan gives them. The first layouts of the revision (run 036)
give 930 and 310, and 822 and 274 spare and tie cells, 139.1 um2 and
123.0 um2, 1.05% and 1.09% of the placed cell area, and 61.76% and 62.31%
without the spares by this count.

The leakage is taken from the kit's LVT Liberty files at TT
(``asap7sc7p5t_*_LVT_TT``, 0.7 V and 25 C), the power check's corner, with
the state-dependent value of the tied state (inputs low, and a flop holding 0
with its clock running). A cluster leaks 33.9 nW, 9.5 nW of it in its four
flops, and a register-block cluster 41.2 nW, 14.3 nW in six flops. The totals
are about 0.05% of the 2.1 mW that the blocks leak on the workload. The spare
flops' clock pins cost more, about 0.08 mW in ``cfu`` and 0.07 mW in
``cfu_lanes4`` (the measured clock power per register of runs 030 and 031, an
estimate).

Ties and clocks
~~~~~~~~~~~~~~~

Every spare input is tied low by a TIELOx1 of its own cluster, and each tie
cell drives at most 8 inputs. That keeps each tie net inside its cluster, a
few microns long with 6 to 10 fF of pins, and a change that takes one input
off a tie net leaves the others tied. Spare outputs stay open, with no net.

A spare flop's D, SE and SI are tied low, and QN stays open. CLK is connected
to the ungated root net of its domain before the clock tree is built, so the
tree builder balances it like any register and a metal-only change needs no
clock wire. A gated branch would stop the flop whenever its gate's unit is
idle. ``sdfh_0`` to ``sdfh_3`` of a register-block cluster and ``sdfh_0`` and
``sdfh_1`` of ``cfu``'s west strip cluster are on ``cfg_clk``, and every other
spare flop is on ``clk``. Channel clusters have no ``cfg_clk`` flop.

The spare flops are not in a scan chain. A chain flop would carry shift data
and load the next flop's SI, and using it later would change the chain order,
while its constant D adds no coverage. ASAP7's scan flops have no reset pin,
so a spare flop that takes a reset gets it through a spare AND2 or NOR2 on its
D.

Names and keeping
~~~~~~~~~~~~~~~~~

The spares are named ``spare_cNN_KIND_K``, with NN the cluster's number from
west to east and from south to north within a column, KIND from the mix table
and K from 0 within the kind (``spare_c07_sdfh_3``). Their tie cells are
``spare_cNN_tie_K``. The flow writes ``spare_cells.tsv`` beside the floorplan
results with each spare's name, kind, master, place, orientation and cluster,
and the tie cell on each input pin (the clock net for a flop's CLK).

The spares stay unchanged through every later stage. The order of the steps
matters, because ``global_connect`` skips a cell that has ``dont_touch``, and
the tree builder must be free to move a spare flop's CLK from the root net to
a leaf:

1. The insertion script places every cluster FIXED, connects the tie nets and
   the flops' CLK, and connects VDD and VSS on every spare and tie cell
   (``global_connect``). Then it sets ``dont_touch`` on every spare except the
   flops, on every spare tie cell and on every tie net.
2. The scan swap and stitching, the flop copy stage and power recovery exclude
   the spares by name. They would otherwise stitch the flops or move the cells
   to RVT.
3. The clock tree hook sets ``dont_touch`` on the spare flops after the tree is
   built, when each of them hangs on a leaf of its own domain. Until then
   their FIXED placement and the exclusions hold them.

With ``dont_touch`` the repairs, the buffer removal before global placement,
resizing and dead-logic removal leave the spares and their nets alone. The
final DEF writes the supplies as wildcard connections, and the cells abut the
rails.

Spare check
~~~~~~~~~~~

The project's spare check compares a placed or final DEF with the record and
with this section. It requires:

- the count of each kind in every cluster as the mix table gives it for that
  cluster,
- the 30 um rule,
- every spare input on a tie cell of the record, and every spare flop's CLK on
  a clock net of its own domain (the root net when placed, a leaf net after
  the tree),
- VDD and VSS of every spare and tie cell on the supply nets of the database
  it reads,
- no spare output loaded, and no spare or tie cell moved, resized or removed,
- the eight revision tie cells under their names, with each bit's pair within
  3 um.

``make spare-check`` runs it on the placed design and ``make
spare-check-final`` on the final layout. CI runs the first on both blocks and
the second on ``cfu``, and ``make signoff`` runs both. It must be seen to fail
on a removed spare, a moved spare, an open spare input, a revision pair
pulled apart and a spare with an open supply pin. ``make spare-check-faults``
shows this on five edited copies of the placed DEF (run 036).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later metal-only change uses only these spares. It reconnects their inputs
and outputs in the metal layers and keeps the base layers, which means the
same cells in the same places, fill included. Its sign-off configuration keeps
``base_layers`` in its ``[frozen]`` table against this revision's routed
layout. The database stores the ``dont_touch`` flags, and the layout tool
will not reconnect a cell or net that has one. The change therefore clears
``dont_touch`` on exactly the cells and nets it uses, and its record lists
them. Its spare check holds every other spare to this revision's record.

Metal-programmable revision
---------------------------

ID bits 7:4 come from tie cells, not from a constant in the logic. The register
block instantiates ``cfu_revision`` as ``u_revision`` with ``REVISION = 4'd2``.
For each bit i the generate block ``g_bit[i]`` holds one TIEHIx1_ASAP7_75t_L
(``u_high``) and one TIELOx1_ASAP7_75t_L (``u_low``), and ``revision[i]`` is
driven by the one that REVISION selects. The other stays in the netlist with
no load on its output. In the layout they are
``u_regs.u_revision.g_bit[i].u_high`` and ``u_regs.u_revision.g_bit[i].u_low``.

- Synthesis keeps all eight cells and feeds the ID leg of the read multiplexer
  from the selected cell's output. No constant is propagated past it, or no
  single net would carry the bit.
- The floorplan's dead-logic removal would delete the unused cells, and its
  tie fanout repair would replace the used ones by one tie cell per load under
  new names. A hook before the floorplan finds the eight cells by query,
  connects their VDD and VSS and then sets ``dont_touch`` on them.
- The unused cell drives a net of its own with no load, a one-pin net in the
  routed layout. Nothing pulls it towards the logic, so density alone would
  place it (in a test, at the core centre, 190 um from the ID leg). After
  global placement the flow moves each bit's unused cell onto its twin,
  detailed placement puts the two side by side next to the ID leg, and both
  are then FIXED.

A metal-only change sets any revision by swapping the nets of the two cells
of each bit that differs, in the metal layers. The ID leg's net moves to the
other cell, and the unloaded net moves to the cell that the ID leg leaves. For
revision 3 (0011) that is bit 0, whose ID leg moves from ``u_low`` to
``u_high``. No cell is added, removed or moved, and only the two cells of that
bit lose ``dont_touch``. Their nets never had it.


Metal-only change halt_on_error
===============================

A failing pivot makes the host abandon the panel that the tile belongs to, so
every tile queued behind the failing one is wasted work. With the change
``halt_on_error`` the unit can stop by itself. A new CONTROL bit,
HALT_ON_ERROR, lets a set error flag clear ENABLE, and the tiles that have
not started wait until software has handled the failure. The change is a
metal-only change of release 1.3 (revision 2) of ``cfu`` and ``cfu_lanes4``,
made from the spare cells alone, and it sets revision 3. The base layers,
outline, pins and LEF abstract stay those of release 1.3.

Registers
---------

.. csv-table::
   :header: "Register", "Bits", "Field", "Access", "Reset", "Meaning"
   :widths: 12, 8, 18, 8, 16, 38

   CONTROL, 0, ENABLE, RW, 1 at ``cfg_rst_n``, "0 holds back the first beat of the next tile"
   CONTROL, 1, HALT_ON_ERROR, RW, 0 at ``cfg_rst_n``, "1 lets a set error flag clear ENABLE"
   CONTROL, 31:2, , RO, 0, "read 0, writes ignored"
   ID, 7:4, revision, RO, 3, "ID reads 0x43465538 at eight lanes and 0x43465534 at four"

Release 1.3 and earlier read 0 in CONTROL bit 1 and ignore its write, so
software reads ID bits 7:4 first and uses the halt only at 3 or more. The
interface specification, section Halt on error, gives the rules that the
testbench checks.

Behaviour
---------

The RTL patch changes ``cfu_regs.sv`` only. It adds one ``cfg_clk`` register,
``halt_q``, and a halt term built from two registers that the block already
has. ``error_q`` is the shadow copy of the core's error flag, and ``fresh_q``
is 1 while the shadows hold a live snapshot, one taken after both resets
ended.

::

   halt_next = control_write ? reg_wdata[1] : halt_q
   halt      = halt_next & fresh_q & error_q
   enable_q <= cfg_rst ? 1 : halt ? 0 : control_write ? reg_wdata[0] : enable_q
   halt_q   <= cfg_rst ? 0 : halt_next

- The halt takes HALT_ON_ERROR as a CONTROL write in the same ``cfg_clk``
  cycle leaves it, and it wins over the write's bit 0. ENABLE is held at 0
  rather than set and cleared again one edge later, because a pulse of one
  ``cfg_clk`` cycle (4 ns) would pass the three-flop synchronizer and could
  let a first beat in. A halt on ``halt_q`` alone would allow such a pulse
  when 0x3 is written over 0x0 while the error shows.
- The unit never sets ENABLE again by itself. After a halt it stays 0 until
  software writes it or ``cfg_rst_n`` comes.
- No crossing is added. ``halt_q``, ``fresh_q``, ``error_q`` and ``enable_q``
  are all ``cfg_clk`` registers, and ENABLE still reaches the core through its
  own synchronizer.

The delay from the ``clk`` edge at which ``error`` rises to the ``cfg_clk``
edge after which ENABLE reads 0 follows from the interface specification,
section Status shadows:

- the snapshot sampled at or just before that edge lacks the error, and its
  capture comes within 5 ``cfg_clk`` cycles,
- the next sample follows the capture within 5 ``clk`` cycles and carries the
  error,
- its capture, within 5 ``cfg_clk`` cycles, sets ``error_q``,
- ENABLE falls at the next ``cfg_clk`` edge.

That is at most 11 ``cfg_clk`` cycles and 5 ``clk`` cycles, 44.0 + 4.2 =
48.2 ns. The core then sees ENABLE = 0 within five ``clk`` edges (interface
specification, section ENABLE), 52.3 ns or 63 ``clk`` cycles after the error
in all. The bound is derived, not measured.

When tile n fails while tile n+1 loads, both complete and unload, and tile
n+2's first beat waits while ENABLE is 0. Tile n+2 needs tile n's buffer,
which empties only after tile n's 512 result beats have left. The error rises
before the first of them, so the buffer is free at least 512 ``clk`` cycles
after the error, far beyond the 63 cycles of the halt. A failure early in
tile n, while tile n-1 still unloads, can come before tile n+1's first beat.
Tile n+1 then starts only if its first beat is accepted before the core sees
ENABLE = 0.

.. list-table:: Special cases
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A CONTROL write while a live shadow shows the error
     - A write of 0x2 or 0x3 leaves CONTROL at 0x2, whatever it held before,
       and ENABLE is 0 from the edge that raises the write's ``reg_ack``. A
       write of 0x0 or 0x1 clears HALT_ON_ERROR and takes its ENABLE bit at
       once, so 0x1 reads back 0x1. The same holds at the edge at which the
       halt would clear ENABLE.
   * - Resume
     - A clear that names LATEST's tile is acknowledged only once a snapshot
       shows it applied, so ``error_q`` is 0 at its ``reg_ack``. A write of 0x3
       then sets ENABLE. A clear that names only FIRST leaves the flag at 1,
       and ENABLE can then be set only by a write of 0x1, which clears
       HALT_ON_ERROR.
   * - A failure after the clear
     - It halts the unit again by the same rule. If its snapshot is captured
       before the edge of the write of 0x3, ENABLE is not set. If it is
       captured at that edge or later, ENABLE is set and falls at the edge
       after the capture, so it can be 1 for a single cycle.
   * - ``cfg_rst_n`` alone, in traffic
     - CONTROL returns to 0x1. Tiles in flight carry on, and a held tile
       starts even though the flag may still be 1. A CONTROL read in the first
       cycle after the reset reads 0x1. HALT_ON_ERROR written 1 then halts once
       the first snapshot after the reset has arrived and shows the error.
   * - ``rst_n`` alone, in traffic
     - CONTROL keeps both fields. Tiles are dropped and the flag returns to 0.
       A unit that had halted keeps ENABLE at 0, and a CONTROL read in the
       first cycle after the reset shows 0x2. A write of 0x3 sets ENABLE from
       the second ``cfg_clk`` cycle in which the configuration domain sees
       the core in reset (so from the sixth edge after ``rst_n`` falls), during
       or after the reset, and a write of 0x1 sets it at any time.
   * - Stale snapshot after ``rst_n``
     - ``error_q`` has no reset and can still hold 1 from before the core
       reset. ``fresh_q`` is cleared at the end of the first cycle in which the
       configuration domain sees the core in reset and stays 0 until the
       first live snapshot, which shows the flag at 0, so the stale copy
       halts nothing after that first cycle (review finding H1).
   * - Error just before ``rst_n`` falls
     - A snapshot captured in the first four ``cfg_clk`` cycles after
       ``rst_n`` falls, before the configuration domain sees the reset, may
       still carry the error and clear ENABLE, which then stays 0 after the
       reset.
   * - Both resets
     - CONTROL reads 0x1 and the flag 0.

Gate-level change
-----------------

``flow/halt_on_error.tcl`` reads release 1.3's final database and finds every
net by query from named registers and ports, so the one script serves both
blocks.

- ENABLE is ``u_regs.enable_q$_DFFE_PP_``. Its D net is cut, and its
  next-state gate is the driver of D behind buffers (in ``cfu`` the hold
  buffer ``hold9788`` and then the AO332 ``_087149_``, in ``cfu_lanes4`` the
  AO221 ``_087520_``).
- In that gate the leg that holds ``reg_wdata[0]``, after its input buffer,
  also holds the load strobe (the CONTROL write, ORed with the reset in
  ``cfu``). The leg that holds ENABLE's Q, an inverter of QN, also holds the
  hold term, which is NOT load.
- Write data bit 1 is the port ``reg_wdata[1]`` after its input and hold
  buffers.
- The reset comes from ``u_cfg_reset_sync.stage_q[2]``. Its QN is
  ``reset_n``, low in reset, and the output of its inverter is ``reset``.
- ``fresh_q`` and ``error_q`` are taken from the QN nets of
  ``u_regs.fresh_q$_DFFE_PP_`` and ``u_regs.error_q$_DFFE_PP_``.
- Read data bit 1 comes from the AO332 that drives
  ``u_regs.reg_rdata_q[1]$_SDFF_PP0_/D``, whose legs A, B and C all start with
  the read strobe. Its C2 input is cut and the new term is ORed in.
- The CONTROL decode is the set of other inputs of the leg that gates
  ENABLE's Q in the D cone of ``reg_rdata_q[0]``, less the read strobe and its
  buffers. That is one net in ``cfu`` and two in ``cfu_lanes4``.

The flop group (a ``cfg_clk`` sdfh, two inv, ao32, and2, two or2 and oa21)
comes from the cluster nearest to ENABLE that has all of them, the read leg's
ao32 from the cluster nearest to bit 1's read gate, and within a cluster we
take the lowest-numbered spare of each kind. ``cfu`` uses its west strip
cluster ``c00``, next to ENABLE at x 2.3 um and y 70.7 um, and for the read
leg its register-block cluster ``c02``. ``cfu_lanes4`` uses its register-block
cluster ``c01`` for all nine cells.

::

   halt_on_error_qn          = QN of the sdfh
   halt_on_error             = NOT halt_on_error_qn                         (inv)
   halt_on_error_next        = load & wd1 & wd1 | hold & halt_on_error      (ao32)
   halt_on_error_d           = halt_on_error_next & reset_n                 (and2, to D)
   halt_on_error_next_n      = NOT halt_on_error_next                       (inv)
   halt_on_error_keep_halt   = halt_on_error_next_n | reset                 (or2)
   halt_on_error_keep_status = fresh_qn | error_qn                          (or2)
   halt_on_error_enable_d    = (keep_halt | keep_status) & old D            (oa21, to ENABLE)
   halt_on_error_read        = decode & halt_on_error | old C2              (ao32, to C2)

Outside reset ``halt_on_error_next`` is the RTL's ``halt_next``. The oa21
gives old D & (NOT halt_next | NOT fresh | NOT error | reset), which is
old D & (NOT halt | reset). That equals the RTL, because the old D is
reset | (load ? wd0 : ``enable_q``). The and2 is the flop's synchronous
reset. The flop's SE and SI stay on their tie net and its CLK on its
``cfg_clk`` leaf, so it is on no chain. In ``cfu_lanes4`` the read leg's ao32
takes the two decode nets and ``halt_on_error`` on A1 to A3.

Bit 0 of the revision is moved by swapping the nets of
``g_bit[0].u_low/L`` and ``g_bit[0].u_high/H``. Before the change ``u_low``
drives the ID leg's net (ID bit 4) and ``u_high`` a one-pin net of its own
with no load. After it ``u_high`` drives the ID leg's net and ``u_low`` the
one-pin net, so each net keeps its pin count. Every other revision cell is
left alone.

Each spare input that the tables name was on a tie net of its cluster before
the change, and each output was open. The change's record,
``halt_on_error_changes.tsv`` in the variant's results, gives every pin with
its net before and after. All spares are ``_ASAP7_75t_L`` cells.

.. csv-table:: Cells reconnected in ``cfu``
   :header: "Cell", "Master", "Connections after the change"
   :widths: 30, 14, 56

   ``spare_c00_sdfh_0``, SDFHx1, "D ``halt_on_error_d``, QN ``halt_on_error_qn``"
   ``spare_c00_inv_0``, INVx1, "A ``halt_on_error_qn``, Y ``halt_on_error``"
   ``spare_c00_ao32_0``, AO32x1, "A1 ``_023979_`` (load), A2 and A3 ``net175`` (wd1), B1 ``_023980_`` (hold), B2 ``halt_on_error``, Y ``halt_on_error_next``"
   ``spare_c00_and2_0``, AND2x2, "A ``halt_on_error_next``, B ``_015720_`` (reset_n), Y ``halt_on_error_d``"
   ``spare_c00_inv_1``, INVx1, "A ``halt_on_error_next``, Y ``halt_on_error_next_n``"
   ``spare_c00_or2_0``, OR2x2, "A ``halt_on_error_next_n``, B ``_022779_`` (reset), Y ``halt_on_error_keep_halt``"
   ``spare_c00_or2_1``, OR2x2, "A ``_017599_`` (fresh_q QN), B ``_017603_`` (error_q QN), Y ``halt_on_error_keep_status``"
   ``spare_c00_oa21_0``, OA21x2, "A1 ``halt_on_error_keep_halt``, A2 ``halt_on_error_keep_status``, B ``net9788`` (old D), Y ``halt_on_error_enable_d``"
   ``spare_c02_ao32_0``, AO32x1, "A1 ``_023397_`` (decode), A2 and A3 ``halt_on_error``, B1 and B2 ``_043457_`` (old C2), Y ``halt_on_error_read``"
   ``u_regs.enable_q$_DFFE_PP_``, SDFHx1 (RVT), "D ``halt_on_error_enable_d``, was ``net9788``"
   ``_106174_``, AO332x1 (RVT), "C2 ``halt_on_error_read``, was ``_043457_``"
   ``g_bit[0].u_low``, TIELOx1, "L ``_019550_``, was ``_023582_``"
   ``g_bit[0].u_high``, TIEHIx1, "H ``_023582_``, was ``_019550_``"

.. csv-table:: Cells reconnected in ``cfu_lanes4``
   :header: "Cell", "Master", "Connections after the change"
   :widths: 30, 14, 56

   ``spare_c01_sdfh_0``, SDFHx1, "D ``halt_on_error_d``, QN ``halt_on_error_qn``"
   ``spare_c01_inv_0``, INVx1, "A ``halt_on_error_qn``, Y ``halt_on_error``"
   ``spare_c01_ao32_0``, AO32x1, "A1 ``_035923_`` (load), A2 and A3 ``net102`` (wd1), B1 ``_035924_`` (hold), B2 ``halt_on_error``, Y ``halt_on_error_next``"
   ``spare_c01_and2_0``, AND2x2, "A ``halt_on_error_next``, B ``_013686_`` (reset_n), Y ``halt_on_error_d``"
   ``spare_c01_inv_1``, INVx1, "A ``halt_on_error_next``, Y ``halt_on_error_next_n``"
   ``spare_c01_or2_0``, OR2x2, "A ``halt_on_error_next_n``, B ``_018364_`` (reset), Y ``halt_on_error_keep_halt``"
   ``spare_c01_or2_1``, OR2x2, "A ``_015508_`` (fresh_q QN), B ``_015512_`` (error_q QN), Y ``halt_on_error_keep_status``"
   ``spare_c01_oa21_0``, OA21x2, "A1 ``halt_on_error_keep_halt``, A2 ``halt_on_error_keep_status``, B ``_035933_`` (old D), Y ``halt_on_error_enable_d``"
   ``spare_c01_ao32_1``, AO32x1, "A1 ``_018907_`` and A2 ``net86`` (decode), A3 ``halt_on_error``, B1 and B2 ``_037590_`` (old C2), Y ``halt_on_error_read``"
   ``u_regs.enable_q$_DFFE_PP_``, SDFHx1 (RVT), "D ``halt_on_error_enable_d``, was ``_035933_``"
   ``_089266_``, AO332x1 (RVT), "C2 ``halt_on_error_read``, was ``_037590_``"
   ``g_bit[0].u_low``, TIELOx1, "L ``_017478_``, was ``_019007_``"
   ``g_bit[0].u_high``, TIEHIx1, "H ``_019007_``, was ``_017478_``"

No cell is added, removed, moved or resized, and the fill is untouched. The
script clears ``dont_touch`` on exactly the nine spares, the two revision
cells and the tie nets whose loads change, reconnects the pins, routes the
changed nets and sets ``dont_touch`` again. The record of nets
(``halt_on_error_nets.tsv``) has one row for each net routed again, 27 in
``cfu`` and 29 in ``cfu_lanes4``. That is nine new nets and the tapped, cut,
tie and revision nets. The router's first pass left 3 violations on M2 in
``cfu`` and 4 in ``cfu_lanes4``, and it ended with none after its third pass
in ``cfu`` and its second in ``cfu_lanes4``.

The tapped and cut nets below count loads without the driver, which the pin
counts of the record of nets include. The largest after the change is
``cfu``'s ``reset`` with 8 loads, well inside the limit of 24.

.. csv-table:: Nets cut and tapped, loads before and after
   :header: "Net", "``cfu``", "Loads", "``cfu_lanes4``", "Loads"
   :widths: 24, 16, 12, 30, 18

   load, ``_023979_``, 3 to 4, ``_035923_``, 2 to 3
   wd1, ``net175``, 1 to 3, ``net102``, 1 to 3
   hold, ``_023980_``, 1 to 2, ``_035924_``, 1 to 2
   reset_n, ``_015720_``, 1 to 2, ``_013686_``, 3 to 4
   reset, ``_022779_``, 7 to 8, ``_018364_``, 3 to 4
   fresh_q QN, ``_017599_``, 4 to 5, ``_015508_``, 3 to 4
   error_q QN, ``_017603_``, 2 to 3, ``_015512_``, 3 to 4
   decode, ``_023397_``, 2 to 3, "``_018907_``, ``net86``", "3 to 4, 5 to 6"
   "old D, cut", ``net9788``, 1 to 1, ``_035933_``, 1 to 1
   "old C2, cut", ``_043457_``, 1 to 2, ``_037590_``, 1 to 2
   ID bit 4, ``_023582_``, 1 to 1, ``_019007_``, 1 to 1
   unused revision net, ``_019550_``, 0 to 0, ``_017478_``, 0 to 0

Of the new nets ``halt_on_error`` has 3 loads in ``cfu`` and 2 in
``cfu_lanes4``, ``halt_on_error_next`` has 2, and each of the others 1. Each
tie net that gave up inputs keeps the rest of its cluster's inputs tied. In
``cfu_lanes4`` ``spare_c01_low_5`` gives up all eight of its inputs and keeps
only its tie cell.

Timing
------

The new logic is all on ``cfg_clk`` (4.0 ns, 120 ps setup uncertainty). In
``cfu_lanes4`` every new connection is at most 21.2 um long, routed. In
``cfu`` the west strip cluster lies next to ENABLE, but two connections are
longer than the 30 um of the cluster rule: the error flag's QN runs 42.8 um to
``spare_c00_or2_1``, and ``halt_on_error`` 48.5 um to the read leg's
``spare_c02_ao32_0``. Both are ``cfg_clk`` paths with more than a nanosecond of
setup slack. Hold at FF needs no added cell. Where a path falls short, the only
fixes are a spare BUFx2 of the same cluster or a longer wire, because any other
cell would break the base layers.

``make change-timing`` reports the worst path through each net that the change
made, setup at SS and hold at FF, on the changed layout with sign-off's
parasitics of that corner and without the 5% OCV derate that sign-off adds.
Sign-off's own slack check, with the derate, passed on both changed layouts
with the release's figures (runs 045 and 046).

.. csv-table:: Worst slack through the change's nets, ``make change-timing`` (ps)
   :header: "Path", "``cfu`` setup, SS", "``cfu`` hold, FF", "``cfu_lanes4`` setup, SS", "``cfu_lanes4`` hold, FF"
   :widths: 32, 17, 17, 17, 17

   register port to the HALT_ON_ERROR flop D, +1110.7, +21.4, +1122.7, +23.1
   register port to ENABLE D, +1044.1, +33.3, +1061.1, +39.7
   live and error flags to ENABLE D, +3607.5, +52.0, +3654.9, +52.9
   HALT_ON_ERROR flop's own loop (hold), , +57.1, , +44.1
   register port to read data bit 1 D, +1110.3, +55.4, +925.5, +33.1

The HALT_ON_ERROR flop's paths to read data bit 1 (``cfu``) and to ENABLE
(``cfu_lanes4``) keep more than 3.6 ns of setup slack.

Scan coverage
-------------

The HALT_ON_ERROR flop is a spare on no chain, so a scan test can neither load
nor observe it, and its logic is not covered by scan. We bound the faults that
a single-capture scan test cannot reach by counting both stuck-at faults on
every pin that the change connects on the nine spares: D and QN of the flop,
2 pins of each inverter, 6 of each AO32x1, 3 of the AND2x2 and of each OR2x2,
and 4 of the OA21x2. That is 31 pins and 62 faults in each block. Some of them
can be reached through the scanned ENABLE and read data registers, so 62 is an
upper bound. The flop's CLK, SE and SI keep their connections and are not
counted. The testbench, patched with the RTL, covers the function on the RTL
and on the changed layout's netlist.

Equivalence
-----------

Synthesis of the patched RTL names the new register ``u_regs.halt_q``. In the
changed layout it is ``spare_c00_sdfh_0`` in ``cfu`` and ``spare_c01_sdfh_0``
in ``cfu_lanes4``, which holds the same value, not inverted, since its D is
the next state and the first spare inverter turns QN back into Q. Sign-off's
equivalence compares the changed netlist with ``files.synth`` register by
register and pairs renamed registers by itself, and its RTL check compares it
with the patched RTL. The project's own equivalence step takes two proofs,
because the one-step proof of the changed netlist against the patched RTL
found no relation between the registers within its 600 s (run 045):

- the patched RTL against its synthesized netlist, as after any synthesis,
- that netlist against the changed netlist with the flop copies merged back,
  register by register in strict mode, with scan_en held at 0. The copy that
  the checker reads names the spare flop after the synthesized register, as
  the change's record ``halt_on_error_registers.txt`` lists it. The name is
  only a pairing, which the proof then checks.

The patch sets ``REVISION``
to 3, so the synthesized netlist drives ID bit 4 from ``g_bit[0].u_high`` as
the changed layout does.

Sign-off configuration
----------------------

``signoff/cfu_halt_on_error.toml`` and
``signoff/cfu_lanes4_halt_on_error.toml`` sign off the changed layouts. Each
keeps its block's own configuration and differs in these points:

- It includes the block's locked limits unchanged.
- Its design file lists the patched RTL and testbench copies from
  ``eco/halt_on_error``.
- ``files.synth`` is the resynthesized patched netlist, and ``files.def`` and
  ``files.gds`` are the change's final layout.
- The reason of the ``unread_input`` entry says that CONTROL now uses
  bits 1:0. No crossing entry is added.
- Its ``[frozen]`` table starts from release 1.3's routed layout and keeps
  ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with no
  ``except``.

.. csv-table:: Own targets of the change
   :header: "Figure", "Target", "First layouts, ``cfu`` and ``cfu_lanes4``"
   :widths: 30, 20, 50

   cells added, 0, "0, 0"
   cells removed, 0, "0, 0"
   cells resized, 0, "0, 0"
   cells moved, 0, "0, 0"
   nets rerouted, at most 40, "27, 29"

The 40 nets leave room for neighbours that the router may rip up and route
again.

Spare check of the change
-------------------------

The project's spare check runs on the changed layout with two records:

- every spare that the change does not use, and its tie cell, is held to
  release 1.3's record (``spare_cells.tsv``) as in section Spare check,
- every spare that it uses and the two revision cells of bit 0 are held to
  the change's record, pin by pin, with the pins that the record does not
  list on their release 1.3 nets,
- the used flop's CLK stays on a ``cfg_clk`` leaf, and the revision pair
  stays within 3 um.

A spare that the change touched but its record does not list must make the
check fail. Make shows this with a copy of the record less the rows of one
used cell.

Build
-----

``rtl/`` and release 1.3's scripts and constraints stay unchanged, so make
still rebuilds the release, and ``make rtl-unchanged`` still holds. For the
change, make:

1. rebuilds release 1.3's routed database from the unchanged sources, through
   the flow's ECO stage,
2. applies ``eco/halt_on_error``'s patches to copies under ``build/`` and
   synthesizes the patched RTL,
3. runs ``flow/halt_on_error.tcl`` on the release's database as a flow variant
   of its own (``base_halt_on_error``), which writes the changed layout and
   its records of the changed pins, the nets routed again and the spare flop
   that now holds ``u_regs.halt_q``.

Sign-off, equivalence, the spare check and the other own checks of the change
then read that variant's results.

The change's testbench adds the tests ``halt`` and ``halt_reset``. The sign-off
bench takes at most twelve runs, so its configurations run them after the
existing ``registers`` and ``enable`` tests, as ``registers_halt`` and
``enable_halt_reset``, and the other ten runs are those of release 1.3.
Sign-off's mutant draw placed no mutant in the new logic (run 045), so the
change's ``cfu`` configuration plants three faults there, a write that wins
over the halt, a halt on a stale shadow and CONTROL bit 1 read as 0, and the
bench must fail on each.


Verification
============

Reference model
---------------

- ``model/fp32.py`` and ``model/cfu_model.py`` give the bit-exact arithmetic and
  factorization for both lane counts.
- ``model/schedule.py`` runs the issue policy cycle by cycle and checks slot
  use, stream regularity, row latency, turnaround, write-once, read after
  write, pivot buffer reuse and reciprocal square root timing. It also
  recalibrates LEFT and fails if the result differs from its table.
- ``model/gen_cases.py`` writes the directed cases into ``tests/cases``.
- ``model/test_model.py`` checks the operations against known values and host
  floats, the seed table, the directed pivots, the factorization against a
  Cholesky check, identical results at both lane counts, the case files and
  the schedule bounds, and that the schedule checks catch a broken rule.

Testbench
---------

The self-checking testbench (``tb/cfu_tb.sv``) was written from this
specification and the interface specification, with a model of its own in
``tb/cfu_tb_model.sv``, and checks every result beat bit for bit. It uses the
project's macro model (``tb/fakeram_256x64.sv``), which stores a write as
written. The kit's model ORs a write into the old word and is not used. Each
macro model instance also reports its clock edges and chip enable to the
testbench, which requires exactly one edge at every access and in every core
reset cycle from the fifth on, and none while the macro's buffer holds no tile
(from 4 cycles after its tile has left, a margin of the testbench, since the
gate closing delay is not specified).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - directed
     - every case file, the special pivots and the flushed product
   * - random
     - random tiles with input gaps, random ``tout_ready`` and a register poller
   * - stream
     - back-to-back tiles with different data, every kind of gap and
       back-pressure, and both buffers full with the output held
   * - errors
     - every failing pivot class alone, its records and its clear, and a clear
       that names another tile
   * - error_clear
     - two failures before one clear, a clear applied while the next tile
       fails, and clears at many clock phases
   * - registers
     - the register map, unmapped and misaligned addresses, back-to-back
       requests and TILE_COUNT, and TILE_CYCLES and STATUS read alternately
       across three factorization ends, where no STATUS read after TILE_CYCLES
       shows the new figure may miss the error of the same snapshot
   * - enable
     - ENABLE cleared after beat 200 of a tile and while results leave
   * - reset_core
     - ``rst_n`` alone in load, factorization and unload, accesses during it,
       and a sweep across a snapshot transfer
   * - reset_cfg
     - ``cfg_rst_n`` alone in traffic, ENABLE after it, and sweeps across a
       clear transfer
   * - reset_both
     - both resets with random skew, and a sweep across a clear transfer
   * - workload
     - five tiles back to back at full rate, measuring cycles per tile

Project checks
--------------

- The latency checker (``tests/latency``) is bound into the engine, which runs
  alone on the project's macro model at both lane counts. It asserts the read
  and write parity, the row latency of every row, the turnaround of every
  column, read after write between columns and the write-once rule, and holds
  the tile time to its limit. On ``cfu_lanes4`` it runs in the whole top, fed
  through the tile-in port.
- Unit benches cover the FP adder, multiplier and reciprocal square root
  against the model's vectors (``tests/unit/fp``), the engine alone
  (``tests/unit/engine``), the tile store, streams and registers around a
  stand-in engine, and the macro model with a write over a nonzero word
  (``tests/unit/store``).
- ``scripts/check_floorplan.py`` holds the placed design to the floorplan:
  the outline fixed at RTL freeze, utilization, macro row, channels,
  orientation and keep-outs, pin edges and layers, the routing layers, taps
  and the scan chains, with the spare flops on none.
- The SLVT share, flop fanout, per-stage slack, the scan shift simulation
  through every chain and the four-state reset simulation each have a script
  of their own, run on both blocks (``DESIGN=cfu_lanes4`` for the
  derivative).
- ``make rtl-unchanged`` synthesizes the eight-lane RTL, requires the hash of
  the netlist frozen at revision 2 (section RTL freeze) and proves that
  netlist equal to the current RTL.
- The spare check holds the spare cells of the placed and final layouts to
  their record (section Spare check).
- ``make abstract-compare REFERENCE_VIEWS=DIR`` compares the block's LEF,
  without its generator comment, and its pin table with the views of a
  release, built at the release's commit. For revision 2 the reference is
  release 1.2.

ECO min_pivot checks
--------------------

In release 1.2 the ECO's changes to the model and the testbench ran on patched
copies through the ECO's own sign-off configurations. From revision 2 they are
part of the sources and run through each block's own configuration, in CI with
``make signoff-ci``.

- The model predicts both registers for every tile, and its self-tests cover a
  failure in column 0 and in column 40, ties, +inf, the pivots 0x00800000,
  0x00C00000 and 0x00FFFFFF, the pass rule against the reciprocal square
  root's error rule on 20,000 words, and equal results at both lane counts.
  Three generated cases add a tie (columns 9 and 44), an all +inf diagonal and
  a minimum followed by a failure in column 40, and ``min_pivot.txt`` gives
  each case's expected registers.
- After every factorization of every run the testbench reads MIN_PIVOT_INFO,
  MIN_PIVOT and MIN_PIVOT_INFO and compares them bit for bit with its own
  model, which is checked against ``min_pivot.txt``. It also checks the new ID,
  the values at every idle point and after every error clear, 0 after
  ``rst_n``, during a held core reset and after a core reset in
  mid-factorization until the next tile ends, ignored writes, the values
  across ``cfg_rst_n``, and four sweeps of back-to-back reads across the
  update, in which every read is the old or the new value whole and each
  MIN_PIVOT matches the INFO reads around it.
- ``make revision-port-equivalence`` applies release 1.2's patches at its
  commit and compares the patched RTL with ``rtl/``. In copies of both, ID
  bits 7:4 come from a new input port, and the two synthesized netlists must
  be proved equal, so the two revisions differ in the ID value only.

Figures in this document that rest on the macros' typical-only view, on the
estimated cell area or on the estimated power are estimates, and are marked as
such where they appear.

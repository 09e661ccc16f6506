=============================
Microburst-XTC specification
=============================

Microburst-XTC cancels the crosstalk between the four PAM4 lanes of an 800G
direct-detection module DSP. The DSP deals whole codeword groups round-robin to
25 copies of this macro, so each copy receives four 7-bit equalized samples per
lane in every cycle of core_clk (1.0625 GHz, 941 ps). A cross-lane FIR subtracts
the contribution of the three other lanes, a slicer decides the PAM4 symbols,
and an extended Hamming (128,120) decoder corrects them over four interleaved
codewords. The corrected symbols are the reference for a sign-error LMS that
adapts the FIR taps against samples held in an SRAM delay line. Corrected data
bits leave on the north edge for the outer RS(544,514) decoder.

The block has two levels. xtc_lane is hardened once and placed four times.
xtc_top holds the four lanes, four 128x64 two-port SRAMs, the sample broadcast,
lane alignment, the APB3 register file and the output stage.

Number formats
==============

All arithmetic is two's complement. Names below are used in the rest of this
document and in the reference model.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scaling
     - range
   * - sample x
     - 7
     - 1 LSB = one sample unit
     - -64 to 63
   * - tap w
     - 12
     - w / 1024
     - -2048 to 2047
   * - product x * w
     - 19
     - 1/1024 sample unit
     - -131072 to 129024
   * - accumulator acc
     - 24
     - 1/1024 sample unit
     - never saturates for TAPS up to 4
   * - canceller output y
     - 9
     - 1 LSB = 1/4 sample unit
     - -256 to 255
   * - gradient sum G
     - 10
     - sample units
     - -256 to 256
   * - step size
     - 4
     - right shift of abs(G)
     - 0 to 15

A sample of an invalid word is zero everywhere in the block: on live_out, in
the SRAM word, in the FIR and in the gradient.

Front-end word
--------------

fe_dataN[27:0] carries four samples. Slot k (0 to 3) is bits [7k+6:7k], and
slot 0 is the earliest in time. The absolute sample index of slot k of word n
of a lane is m = 4n + k. fe_validN qualifies the word. fe_startN is read only
together with fe_validN and marks group cycle 0.

Canceller
=========

For lane i and sample index m in a word at group cycle g:

.. math::

   acc(m) = 1024 x_i(m) + \sum_{a=0}^{2} \sum_{t=0}^{TAPS-1} w_{a,t}\, x_{j(a)}(m - t)

where the aggressor of position a is lane j(a) = (i + a + 1) mod 4. An
aggressor sample x_j(m - t) that belongs to the previous word is taken as zero
when the current word is at group cycle 0, because the previous word of a group
belongs to another group on the line. TAPS is the number of taps per aggressor,
a parameter of xtc_lane (2 to 4, default 2, chosen from the cell count).

The canceller output rounds half up and saturates:

.. math::

   y = \mathrm{sat}_9\left(\left\lfloor (acc + 128) / 256 \right\rfloor\right)

Slicer and Gray mapping
-----------------------

The slicer compares y with thresholds at -128, 0 and 128 (quarter units) and
gives the level index L. Each level has a reference value r(L) and a Gray-coded
bit pair (b1, b0).

.. list-table::
   :header-rows: 1

   * - condition
     - L
     - r(L), quarter units
     - b1 b0
   * - y < -128
     - 0
     - -192
     - 00
   * - -128 <= y < 0
     - 1
     - -64
     - 01
   * - 0 <= y < 128
     - 2
     - 64
     - 11
   * - y >= 128
     - 3
     - 192
     - 10

The sliced bit pair of an invalid word is 00.

Interleave and code
===================

A group is 64 consecutive words of a lane, group cycles 0 to 63. Slot k of
every word belongs to codeword k, so a group carries four codewords of 64
symbols each. The symbol at group cycle g carries codeword bits 2g (b1) and
2g+1 (b0). Bits 0 to 119 are data and bits 120 to 127 are parity, so the
symbols of group cycles 60 to 63 carry no data.

The code is extended Hamming (128,120) with a 7-bit syndrome and an overall
parity bit. The syndrome column of codeword bit p is h(p):

- p = 0 to 119: the (p+1)-th smallest 7-bit value with at least two bits set,
  so h(0) = 3, h(1) = 5, h(2) = 6, h(3) = 7, h(4) = 9 and h(119) = 127.
- p = 120 to 126: 2^(p-120).
- p = 127: 0.

The encoder sets bits 120 to 126 so that the syndrome of bits 0 to 126 is zero,
then sets bit 127 so that the 128 bits have even parity.

The decoder computes S, the XOR of h(p) over every received bit that is one,
and P, the XOR of all 128 received bits.

.. list-table::
   :header-rows: 1

   * - S
     - P
     - outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error at the bit p with h(p) = S (p = 127 when S = 0); the bit is
       inverted, and the codeword counts as corrected
   * - not 0
     - 0
     - double error; no bit is changed, the codeword counts as uncorrectable
       and its symbols give no LMS update

Output
------

For a valid word at group cycle g < 60, out_data[2k+1:2k] of the lane is the
corrected bit pair {b1, b0} of slot k, and out_valid is 1. In every other cycle
out_valid is 0 and out_data is zero. At the top, fec_data[8i+7:8i] and
fec_valid[i] are lane i's out_data and out_valid one cycle later.

Adaptation
==========

The reference level of a symbol is r(L) of its corrected bit pair. For each
word, once it has been decoded, the lane forms in each slot k

.. math::

   e_k = y_k - r(L_k)

from the delayed canceller output y_k and the corrected level L_k, and takes
s_k = sign(e_k) (+1, 0 or -1). s_k is zero when the word was invalid, when
codeword k of its group was uncorrectable, or when LMS is disabled. For each
aggressor position a and tap t:

.. math::

   G_{a,t} = \sum_{k=0}^{3} s_k\, x_{j(a)}(m_k - t)

with the same delayed aggressor samples that the FIR used, including zero for
previous-word samples at group cycle 0. The tap is updated by a saturating
subtraction with the step applied to the magnitude:

.. math::

   w_{a,t} \leftarrow \mathrm{sat}_{12}\left(w_{a,t} - \mathrm{sign}(G)\,\left\lfloor |G| / 2^{step} \right\rfloor\right)

The shift rounds toward zero, so a gradient that alternates in sign leaves the
tap still. The update reaches the FIR 74 words after the word that caused it,
and this loop delay limits the usable step. The reset value is 7. With no
coupling the taps then stay within 16 LSB of zero. At step 6 they swing by up
to about 90 LSB, and at step 4 by 300 to 500 LSB, with uncorrectable codewords
as a result. Above step 7 a gradient of typical size (about 128) no longer
moves the taps. The FIR adds the products, so the taps converge to the negative of
the coupling: a coupling of 0.125 gives a tap near -128.

Taps used by a word
-------------------

The tap update of word v is written at the end of its cycle c75, and the FIR of
word n reads the taps in its cycle c2. With the lanes running, the taps used by
word n therefore include the updates of every word up to n - 74 and of no later
word. A tap written over APB takes effect on the next update cycle, and the
written value wins over the LMS update of that tap in that cycle.

Lane pipeline
=============

Cycle c0 of a word is the core_clk cycle in which the word stands in the FIFO
read register. Each row names the register whose output is valid in that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - c0
     - FIFO read register, alignment hold
   * - c1
     - live_out (zero-forced samples), own samples
   * - c2
     - agg_live input register, previous-word aggressor samples, own samples
   * - c3
     - 12 x TAPS products
   * - c4
     - acc per slot (carry-save tree, one carry-propagate add)
   * - c5
     - y per slot and raw samples (dl_wdata); the SRAM is written at the end of c5
   * - c6
     - sliced bit pairs; group buffer write and syndrome accumulation at the end of c6
   * - c70, c71
     - decode of the group whose word at group cycle 0 this is; error positions
       are loaded at the end of c71 and held for 64 cycles
   * - c72
     - group buffer read (the entry written at c6), correction
   * - c73
     - out_data, out_valid, reference level; dl_rdata and agg_delayed input registers
   * - c74
     - fec_data, fec_valid at the top; error signs and delayed aggressor samples
   * - c75
     - gradient sums G
   * - c76
     - updated taps

FIFO read to fec_data is 74 cycles, against the limit of 84. The group buffer
holds 66 entries of 10 bits (the four bit pairs, the word's valid and its
group-start flag) and is read just before it is overwritten.

A group is decoded once its word at group cycle 63 has been sliced, provided
the lane was in RUN for all 64 of its words. Invalid words that the front end
sends inside a group count as zeros. A group that the lane leaves part way
(out of step, cfg_enable cleared or FIFO run empty), or that is cut short
because the lane enters RUN again, is not decoded and gives no counts. Its
words leave on fec_data as they arrived, and its valid words still adapt the
taps from their uncorrected decisions.

The y field of dl_wdata is zero for an invalid word. cfg_lms_enable is sampled
for each word in its c73, and a tap written over APB is in the tap register two
cycles after tap_write reaches the lane pin. dl_wen rises two cycles after
lane_rst_n.

Delay line
----------

Each lane presents the word below on dl_wdata in every cycle c5, and the top
writes it into the lane's SRAM at the end of that cycle. The write address is a
7-bit count that advances every cycle, and the read address in the same cycle
is that count minus D = 65, so a word written at the end of c5 is read at the
end of c70, held in the top's read register in c72, and reaches the lanes'
input registers in c73. Read and write never use one address in the same
cycle. An invalid word is written as zero, so the delayed samples of an idle
lane are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [8:0], [17:9], [26:18], [35:27]
     - y of slots 0 to 3
   * - [42:36], [49:43], [56:50], [63:57]
     - zero-forced raw samples of slots 0 to 3

The delayed bus carries bits [63:36] of each SRAM read register to the other
lanes' agg_delayed inputs, and bits [35:0] go back to the lane itself as
dl_rdata. Both broadcast buses order the aggressors as lanes i+1, i+2 and i+3
modulo 4, aggressor position a in bits [28a+27:28a].

Idle accesses
~~~~~~~~~~~~~

The top drops an SRAM access only where the delayed bus and dl_rdata carry
exactly the same words in every cycle as with the access. For each lane it
counts the cycles in a row in which the lane writes an all-zero word, starting
with the first read after reset. A count of 128 means that every word of the
SRAM has been overwritten with zero since the lane's last nonzero word, and
the SRAM is then zeroed. While a lane's SRAM is zeroed:

- a write of an all-zero word is dropped, since it would store zero over zero,
- every read is dropped, since every address holds zero, and the read register
  loads zero in place of the SRAM output.

A nonzero word is always written, and it ends the zeroed state in the same
cycle, so the count starts again from zero. The reads of the next 64 cycles
return words from before it, which are zero, and the word itself is read D
cycles later, by which time the lane is read in every cycle again. Only the
stored value counts, so a valid word that is all zero is treated like an
invalid one. An idle lane's SRAM is therefore zeroed at most 128 cycles after
its last valid word.

While every SRAM is zeroed and every lane writes zero, the write and read
addresses stop as well, since no word is written or read. Both resume from the
values they held, so the distance D between them is kept.

Crossing FIFO and alignment
===========================

Each lane captures fe_data, fe_valid and fe_start at the pins on fwd_clk and
writes the 30-bit word into a 32-entry FIFO in every fwd_clk cycle. Word bits
are [27:0] samples, [28] valid and [29] start. The write pointer is six bits
wide, Gray-coded, and crosses by a two-flop synchronizer. The writer never
stalls, so no read pointer goes back. The read side
computes the fill as the synchronized write pointer minus its own pointer.

fwd_clkN may stop. Its lane then leaves RUN out of step on its empty FIFO and
seeks again. The word captured at the last edge before a stop is written at
the next edge.

FIFO depth
----------

The depth is set by the longest time a start word can wait in the FIFO, which
is that of the earliest lane joining a group whose read time the latest lane
set.

.. list-table::
   :header-rows: 1

   * - contribution
     - cycles
   * - write, Gray synchronizer and phase, read-side fill seen
     - 4
   * - lane hold register and holding report to the top
     - 2
   * - alignment wait after the first holding lane (ALIGN_WAIT)
     - 7
   * - go register at the top and input register at the lane
     - 2
   * - lane skew at the pins, doubled for a lane joining a group set by the latest lane
     - 8
   * - wander between fwd_clk and core_clk
     - 2
   * - total
     - 25

A 32-entry FIFO leaves 7 entries of margin. The wait of 7 cycles also keeps
the latest lane at a read-side fill of at least 2 at 4 cycles of skew, so that
wander cannot empty it. A start word is therefore taken only at a read-side
fill from 2 to 21 (a wait of 6 to 25 cycles). A holding lane abandons its
start when the fill reaches 22, flushes and seeks again.

Lane control
------------

Each lane has four states.

.. list-table::
   :header-rows: 1

   * - state
     - behaviour
   * - DISABLED
     - cfg_enable is 0. The read pointer follows the synchronized write pointer,
       so the FIFO stays empty, and every word in the pipeline is invalid.
   * - SEEK
     - Entered after reset with cfg_enable 1, when cfg_enable rises, after
       an abandoned hold and when the lane goes out of step. On entry the read
       pointer is loaded from the synchronized write pointer, which empties
       the FIFO. The lane then pops
       every word as it arrives and drops it, until a valid word with the start
       bit stands in the read register.
   * - HOLD
     - The start word stays in the read register and align_holding is 1. The
       lane pops nothing until it takes align_go, which starts RUN with the
       start word as group cycle 0. With a read-side fill (the words behind
       the start word) from 6 to 16 it takes the first align_go. With a fill
       from 2 to 5 or from 17 to 21 it takes align_go only if the align_go
       before also found it holding at a fill in those ranges. A fill of 22
       returns the lane to SEEK.
   * - RUN
     - One word is popped every cycle and the group counter advances modulo 64.
       A valid word with the start bit at a group cycle other than 0 (a stray
       start), a valid word without the start bit at group cycle 0, or an empty
       FIFO makes the lane out of step. It enters SEEK, which drops the stray
       start word with the rest of the FIFO, and stat_misalign pulses.
   * - any
     - cfg_enable low enters DISABLED in the next cycle. This is not counted
       as out of step. Reset leaves the lane in DISABLED, so SEEK starts one
       cycle after reset ends.

While a lane is not in RUN, its c0 word is invalid and its group counter
counts on modulo 64.

The fill window of 6 to 16 keeps every grid that a lane sets up reachable for
the other lanes. A lane that starts a grid at a fill of 6 leaves a lane 4
cycles later a fill of 2, and one at 16 leaves a lane 4 cycles earlier a fill
of 20. Outside the window a start is taken only at the second align_go in a
row, one group later. By then a running lane whose front end has restarted on
another grid has met its own new start and left RUN, so a new grid is not
taken up on the old one at a fill that its later or earlier lanes cannot
reach. A lane that is out of step seeks a fresh start word, so every hold
begins in SEEK and its fill counts the cycles since its start word was written.

Top alignment controller
------------------------

With no lane in RUN, the top waits for an enabled lane's align_holding to
rise, then waits ALIGN_WAIT = 7 more cycles and gives align_go to every enabled
lane in one cycle. A hold that was already standing when the last lane left
RUN does not start the wait, since its start word has used part of it. The
lanes that take this align_go start RUN together and the top's group counter
starts with them. Each enabled lane whose holding report the top does not see
at that moment counts one alignment miss. Whether a lane whose enable changes
within two cycles of a common start counts an alignment miss is free.

With at least one lane in RUN, align_go is given to every enabled lane that is
not in RUN, timed so that a held start word is at c0 in the cycle in which the
running lanes' word at group cycle 0 is at c0. The holding report is two cycles
old at the top, so the lane decides by its fill as given under Lane control,
and joins without disturbing the running lanes. An abandon at fill 22 wins
over align_go in the same cycle. A lane that does not take align_go waits for
the next group.

A running lane started inside the fill window is an anchor of its grid. The
top counts a lane as an anchor when its hold had been seen for 3 to 11 cycles
(a fill of 7 to 15) when its align_go was decided, and when it is still running
three cycles after a probe. If no running lane is counted as an anchor at the
time of a join, the top gives align_go to the running lanes instead of the
others (a probe). A running lane that started outside the window leaves RUN
on it, out of step, and seeks again, while an anchor ignores it. A grid that
only lanes at fills of 2 to 5 or 17 to 21 carry could leave a lane of the same
grid within the allowed skew no fill to join with, so it is given up and the
lanes make a common start. This happens too when software disables every
anchor while lanes that started outside the window run on.

The top counts a lane given align_go as running until that lane's running
report arrives, three cycles after align_go. A join in the cycles in which the
last running lanes leave RUN therefore does not return the controller to the
common start, and the joining lanes and any lane left holding stay on the
running grid. When every enabled lane has left RUN and none has been given
align_go in the last three cycles (all out of step together, for instance after
the front end restarts its groups on a new grid), the first rule applies again.

With equal fwd_clk phases, a lane's read-side fill at the common start is 11
less its lateness behind the lane whose hold started the wait. A lane whose
start reaches its pins up to 5 cycles after that lane's joins the common
start. At 6 to 9 cycles it joins at the next group, and the top counts an
alignment miss for it at 8 or 9 cycles, where its hold is too recent to be
seen. At 10 cycles or more it never joins, because it holds with a fill under
2 when align_go reaches it. A hold that was already standing when the wait
started is taken at a higher fill, up to 16 (or 21 at its second align_go). The
lane skew allowed at the pins is 4 cycles.

After the front end restarts its groups on a new grid with the lanes' starts
within 4 cycles of each other, every enabled lane runs again on one grid. A
lane that leaves RUN on its first word of the new grid seeks the next start.
If no lane runs by then, the lanes make a common start at the fills above. A
lane whose new start fits the running grid at a fill from 6 to 16 joins it at
the next group, and one at 2 to 5 or 17 to 21 a group later. A running lane
whose own group start the new grid happens to keep stays in RUN, and if it
started outside the window and no anchor is left, the probe ends the grid. A
probe takes the place of that group's joins, and the top counts anchors only
at fills of 7 to 15, so a grid carried by lanes at 6 or 16 costs a probe too.
Every enabled lane therefore runs again from the fourth group of the new grid
at the latest.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - core_clk
     - 941 ps
     - module PLL, north middle
     - datapath, alignment, SRAMs, core side of the register file
   * - fwd_clk0 to fwd_clk3
     - 941 ps
     - front end, south edge under lane N
     - capture register and FIFO write side of lane N
   * - pclk
     - 10 ns
     - APB, west edge
     - APB side of the register file

fwd_clkN and core_clk have the same frequency and an unknown, slowly wandering
phase. The phase may wander by less than one core_clk period either way from
its value when the lane aligned. The clocks are crossed as asynchronous. In
shift mode every clock runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - clears
     - minimum length
   * - rst_n
     - asynchronous assert, synchronized release in core_clk and in each fwd_clk
     - lanes, alignment, settings, taps, counters, core side of the register file
     - 8 ns
   * - presetn
     - asynchronous assert, synchronized release in pclk
     - APB side of the register file, with req, apb_ready, apb_slverr and
       apb_rdata low from the assert
     - 20 ns

rst_n reaches the lanes as lane_rst_n, synchronous to core_clk and pipelined to
the four lanes with equal depth. Inside a lane the capture domain takes its
reset from lane_rst_n through a reset synchronizer on fwd_clk. What a reset of
one domain alone does is given under Register file, Resets of one domain.

Register file
=============

The APB3 slave runs on pclk. Every lane setting lives only in a core_clk
register. An APB access to a setting, a tap or a counter is one transfer
between pclk and core_clk over a four-phase handshake:

1. The pclk side waits until ack and err, both synchronized, are low. It then
   latches address, write flag and data and raises req.
2. The core side sees req high, performs the write or takes the read snapshot
   in one cycle, and raises ack.
3. The pclk side sees ack high, ends the APB access with apb_ready (and the
   snapshot on apb_rdata), and lowers req.
4. The core side sees req low and lowers ack.

The pclk side starts an access on apb_sel and answers in a registered
apb_ready, so apb_enable carries no information for it. ID and reads of CLEAR
are answered on pclk without a transfer, in two pclk cycles, and an access
that crosses takes six. A write takes effect in the core 14 or 15 core_clk
cycles after the pclk edge that ends its setup phase. Until every lane has
made 65 writes to its SRAM after reset, the delay line reads zero.

presetn clears req as soon as it falls, because the synchronized presetn
asserts at once and resets req asynchronously. It masks apb_ready, apb_slverr
and apb_rdata in the same way. A new request after presetn still waits for
ack to fall, and the first access phase seen after presetn is served as a new
access.

rst_n sets err and clears ack. The core side holds err for 32 core_clk cycles
after rst_n rises and then until it sees req low, and accepts nothing
meanwhile. The hold covers a request that the pclk side raised before its
synchronizer showed err, which would otherwise be performed and still be
answered with apb_slverr. An access that is waiting while err is high ends
with apb_slverr. The core side
therefore never performs a transfer twice, and an access never waits forever.
After rst_n rises, err takes up to 60 ns to clear on the pclk side, so an
access that crosses and starts in that time can still end with apb_slverr and
no effect. An unmapped or misaligned address ends with apb_slverr without a
transfer.

The register map is in the interface document.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rst_n
     - Lanes return to SEEK with empty FIFOs, taps return to 0, settings to
       their reset values and counters to 0. The words in flight still leave
       in the four core_clk cycles after the one in which rst_n falls, and
       fec_valid is then low until the lanes align again. The pclk side keeps
       running. An access that crosses and is waiting, or that starts while
       the core side is in reset, ends with apb_slverr. Reads of ID and CLEAR
       are answered as usual. The SRAM contents are not cleared, because they
       are overwritten within 128 cycles and read only for valid words.
   * - presetn
     - The APB side returns to idle. req, apb_ready, apb_slverr and
       apb_rdata are low from the fall of presetn, so they are low throughout
       presetn and at power-up. Settings, taps, counters and traffic are not
       disturbed. A request counts as seen by the core side when a core_clk
       edge sampled it high before presetn fell. That transfer completes in
       the core once and its response is dropped. If it is a write, its core
       register (CONTROL, CLEAR, or tap_write and tap_wdata to the lane)
       changes at the latest at the third core_clk edge after presetn falls,
       and the lane's tap register two edges later. A transfer that was not
       seen is not performed. A new access after presetn waits until the core
       side has finished the last one.

Timing budgets
==============

The lanes exchange the live and delayed buses in one cycle, from a lane's
output register to the input registers of the other three. Each part is
timed at SS with the 5% derate, so data OCV is inside the parts.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - lane output, clock to pin
     - 160
   * - top, pin to pin
     - 500
   * - lane input, pin to register
     - 100
   * - setup uncertainty
     - 28
   * - skew between lane clock pins
     - 30
   * - clock OCV inside the two lanes (5% of 300 ps, each)
     - 30
   * - clock OCV of the unshared top tree (5% of 150 ps, each)
     - 15
   * - total against 941
     - 863

The remaining 78 ps cover the difference between a port register and the
mean arrival that the budgets count from. fec_data and fec_valid leave with
425 ps of output delay from the mean core_clk arrival, which leaves 488 ps for
the output register and its path to the pin after uncertainty. APB ports have
5 ns of input and output delay against pclk.

The front-end inputs are timed against the fwd_clkN pin. The data window is
300 ps on each side of the edge, so the input delay is 300 ps minimum and
641 ps maximum. The capture register's clock insertion is at most 150 ps with
a spread of 25 ps, and each data pin-to-flop delay is within 40 ps of the
clock's, which leaves more than 200 ps of setup and hold margin at the flop.

core_clk insertion is at most 595 ps and skew at most 100 ps over every
core_clk register of the block. The first split is 300 ps inside a lane and
250 ps in the top, with the four lane clock pins balanced within 30 ps.

Ports of both levels are driven by BUFx4_ASAP7_75t_R. The top's outputs are
loaded with 2 fF, except the fec outputs and APB outputs, which are loaded
with 5 fF. Each lane output is loaded with its net at the top, from the top's
extracted nets with about 10% of margin (up to 70 fF on live_out).

Floorplan
=========

The lane's core area is its standard-cell area over 0.58. The top's core area
is the sum of its own cell area, the four SRAMs (8.36 x 33.6 um each) and the
four lane footprints, over 0.52, drawn as a 3:1 rectangle. The first estimates,
at 0.1 um2 a cell, were a lane of 73 x 57 um and a top of 329 x 110 um. The
outlines in use are derived from the synthesized area in the floorplan
document.

Lanes sit west to east along the south edge, each above its front-end pins,
with channels of at most 12 um. Each SRAM sits north of its lane with its pin
edge toward the lane's bus pins. The band above the lanes holds the SRAM read
registers, the broadcast buffers, the register file at the west end and the
output registers along the north edge. Lanes route up to M6 with supply pins
on M6; the top routes up to M7, and its supply uses M7, M8 and M9.

Power
=====

Static IR drop is 3% per rail in all, shared as 0.5% inside a lane and 2.5% in
the top, at SS (0.63 V) with 6 mW for each SRAM. The top is fed from VDD and VSS
bumps at a pitch of 50 um for each rail, with pads of 16 um. Each bump is
modelled as feed points on the M9 straps across the pad's width. Pitch and pad
size are integration assumptions.

Idle standard-cell power, with every lane invalid and all clocks running, is at
most 15% of the power at full load, both at SS, 0.63 V, 100 C. Leakage at that
corner is roughly a tenth of full load, so the clock gates sit at the lane clock
entry and most logic uses RVT. Flip-flops, clock-tree buffers and the root
clock gates use LVT, and SLVT is kept for critical paths, at most 35% of
cells.

Idle clock gating
-----------------

Each lane has three root clock gates at its core_clk entry, one for each
branch of the datapath. The stage gates of the FIR, the decoder and the LMS
hang below them. A root gate is open in reset, while the lane is active, and
for the LMS also for tap accesses. The lane is active in the cycle in which a
valid word stands at c0 and for HOLD_CYCLES = 76 cycles after it, counted by
a 7-bit counter that every valid word reloads.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - u_gate_fir
     - reset, lane active
     - FIR valid and group-start pipes, FIR stages c1 to c6, activity counter
   * - u_gate_decoder
     - reset, lane active
     - group count and buffer pointer, syndrome accumulators, decode, group
       buffer, read-side group count, out_data, out_valid, stat_corrected,
       stat_uncorrectable
   * - u_gate_lms
     - reset, lane active, tap write at the lane, tap read back pending
     - update valids, stages c73 to c75, taps, tap_rdata and its index copy
   * - none (core_clk)
     -
     - lane pin registers, lane control (state, read pointer, group count,
       FIFO read register)
   * - none (fwd_clk)
     -
     - capture register, FIFO write side

The hold covers the last load that a valid word causes. For the last valid
word before a gap, at group cycle g, the loads end as follows (cycle c76 means
that the gated clock must still rise at the end of c76).

.. list-table::
   :header-rows: 1

   * - load
     - last cycle
   * - FIR stages, sliced pairs, live_out and dl_wdata back to zero
     - c6
   * - accumulation to the group end, syndrome capture and error positions
     - c71 - g
   * - stat_corrected and stat_uncorrectable back to zero
     - c72 - g
   * - accumulators cleared by the next group's word at group cycle 0
     - c70 - g
   * - group buffer read, 66 entries after the write at c6, and the entry
       rewritten as invalid
     - c72
   * - delayed word (SRAM written at the end of c5, read with D = 65) in the
       LMS input registers
     - c72
   * - out_data and out_valid back to zero
     - c73
   * - LMS stages c73 to c75 and the tap register
     - c75
   * - tap_rdata following the updated tap
     - c76

The latest load is at c76, at any g, so HOLD_CYCLES is 76. When a lane goes
to sleep, every valid flag in its pipeline and group buffer is clear, its
outputs are at their idle values and its syndrome accumulators are zero.

Outside the hold, the LMS gate opens for tap_write at the lane and in the
next cycle, and whenever the tap_index input differs from the index that
tap_rdata was last loaded with. APB reads and writes of taps therefore work on
an idle lane with the same timing as on an active one.

Wake-up
-------

A valid word at c0 while the counter is zero wakes the lane. The gated
branches have stood still, but the lane control has kept counting the group
cycle. A group start always comes with a valid word, so no group restart
happened during the sleep, and the waking word's group cycle G gives the group
cycle of every word behind it. In the wake-up cycle the decoder loads its
group count at c6 with G - 5 and its read-side count at c72 with G - 8 (72
words behind, modulo 64). Only the start flag of a valid word restarts either
count, and the group buffer stores a start flag only for a valid word. The
entries read in the first 66 cycles after a wake were written before the
sleep, are all invalid and restart nothing.

A group whose word at group cycle 0 passed during the sleep starts from zero,
because the accumulators were zero when the lane went to sleep and invalid
words add nothing. Groups that end during the sleep are not decoded. They hold
no valid word, so their decode would change no output. The error positions of
the last decoded group stay in their registers during the sleep but are never
applied after a wake. The read side passes a group end, which ends the
correction window, within 72 cycles of the wake and before the first valid
word reaches c72, and a decode in the first six cycles after a wake captures
zero syndromes.

Clock gates in the top
----------------------

In the top, clock gates hold each group of registers while its enable is low.
The reset synchronizers and pipeline, the other synchronizers and the fec output
registers stay on the ungated clock, so that the output registers keep their
place at the mean clock arrival that the port budget counts from.

.. list-table::
   :header-rows: 1

   * - registers
     - clock enabled when
   * - APB side of the register file
     - presetn is active, apb_sel is high, or an access is in progress
   * - core side of the register file, except the counters
     - rst_n is active, or req is seen, or ack or err is high, or a transfer
       is in progress
   * - the four counters of lane N
     - rst_n is active, CLEAR is written for lane N, or one of its counters
       has an event in this cycle or an increment from the previous one
   * - alignment controller
     - rst_n is active, the controller has left IDLE, or an enabled lane holds
   * - delay-line registers of lane N (zero count and read register)
     - rst_n is active, or lane N's SRAM is not zeroed, or lane N writes a
       nonzero word or was read in the previous cycle
   * - delay-line addresses
     - rst_n is active, or some SRAM is not zeroed or some lane writes a
       nonzero word

Scan
====

Every flip-flop except the reset synchronizers' is a scan flop (SDFH). Chains
are per clock domain and stitched by location. No chain ends on the first stage
of a synchronizer. Clock gates pass the clock while scan_en is high.

.. list-table::
   :header-rows: 1

   * - level
     - chains
   * - xtc_lane
     - scan_in[2:0] to scan_out[2:0] on core_clk, scan_in[3] to scan_out[3]
       on fwd_clk
   * - xtc_top
     - scan_in[2:0] on core_clk through the four lanes in order and the top's
       own core_clk flops, scan_in[3+N] through lane N's fwd_clk chain, and
       scan_in[7] on pclk

Verification
============

The top-level testbench (tb/xtc_tb.sv) drives the ports of xtc_top and checks
them against the reference model. The model writes each case into
tests/cases: the front-end words of every slot, the expected fec_data and
fec_valid, and the counters and taps at the end. The testbench plays a case on
random fwd_clk phases, lane skews and wander, follows the outputs from the
first valid one, compares every output bit in every cycle, and reads the
counters and taps back over APB at the end. Each run ends with BENCH PASS or
BENCH FAIL. ``make bench`` builds the testbench with Verilator and runs the
twelve runs below, four at a time.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - workload, workload seed 2
     - sustained traffic on four lanes, FIGURE cycles_per_codeword
   * - idle
     - every lane invalid for 3,000 cycles, FIGURE idle_start_ns and
       idle_end_ns, a lane disabled inside the alignment wait
   * - errors
     - single and double errors, invalid words inside groups, a missed and a
       stray start, a forwarded clock that stops
   * - align, join, realign
     - lane skew at the common start, lanes joining running groups, restarts
       off the grid, and a stray start at each group cycle from 1 to 24 right
       after a whole group, with ALIGN_MISS read after each
   * - lane1_idle
     - lane 1 invalid for 1,550 slots while the others run, no coupling, the
       idle gaps of every lane, and lone valid words inside idle gaps
   * - apb
     - register map, accesses that meet, and the APB3 protocol runs
   * - reset_core, reset_apb, reset_both
     - each reset alone, in mid-traffic, together and in each cycle of a
       transfer

Idle gaps
---------

In case gap_phase every lane runs four and a half groups, then is invalid for
364 slots, which is longer than the 128-word delay line and than the lane's
awake time. The lanes leave a few slots apart and come back on the old grid at
group cycles 20 to 41, so their first valid words carry no start and fill the
rest of a group whose first words were invalid. Invalid words in the gap carry
random start bits. No lane leaves RUN.

Case gap_regroup follows gap_phase after a gap of over 2,000 cycles, with its
first start 37 cycles off the old grid. Every lane leaves RUN at that start,
counts one misalignment, and the lanes align again on the new grid. The model
starts gap_regroup from the taps that gap_phase leaves, so the taps are not
written between the two cases. Both cases are compared bit for bit like every
other case.

In case lone_words lanes 0 and 2, and later lanes 1 and 3, are invalid for 400
slots while the other pair runs. Each lane sends two lone valid words inside
its gap, about 170 and 330 slots after it begins. The first comes after the lane's
SRAM has been zeroed and is followed by more than D invalid words, so it is
the only nonzero word that the lane writes in that time. Its delayed samples
reach the gradients of the running lanes, so the final taps differ from the
model's if the delay line does not return the word. The case runs at step 5,
at which the gradient of one word moves the taps.

APB3 protocol
-------------

A monitor on the APB pins checks every pclk edge outside presetn.

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - completion
     - apb_ready is high only in an access phase (apb_sel and apb_enable high)
   * - error
     - apb_slverr is high only with apb_ready
   * - order
     - an access phase follows a setup phase, apb_enable is high only with
       apb_sel, and no setup phase starts while a transfer is open
   * - stability
     - apb_addr, apb_write and, for a write, apb_wdata keep their setup values
       and apb_sel stays high until completion
   * - read data
     - apb_rdata is zero without apb_ready, and apb_ready and apb_rdata are low
       during presetn

The protocol runs issue random transfers over the register map with the next
transfer either back to back (apb_sel held high through the cycle after
completion), after one idle cycle, or after two to four. Each transfer is
checked against a register model of CONTROL, CLEAR, STATUS, the counters and
the taps, so a write that is lost or performed twice shows in a later read.
A transfer that crosses to core_clk takes exactly six pclk cycles from its
setup phase to completion. A read of ID or CLEAR, and a refused access, takes
two. The first run has idle lanes and random CONTROL values. The second runs
case disabled, with writes to the taps of the disabled lane 3 and unchanged
CONTROL writes while the other lanes' outputs are compared.

Clock gates
-----------

These checks probe inside the lanes, so only ``make bench`` builds them
(defines XTC_GATE_CHECKS and XTC_ROOT_GATES). The bench on netlists sees the
ports alone.

Each group-buffer entry takes the word at c6 when that word or the word the
entry holds is valid or a group start, and keeps its content otherwise. No
entry is written while the decoder's root gate is closed. The testbench keeps
the buffer's content by this rule, with the decoder's own group-start flags,
and compares all 66 entries with the RTL in every cycle. It also checks that
the entry gate passes the clock whenever a valid word or a group start is
written.

The root gates u_gate_fir, u_gate_decoder and u_gate_lms at the lane clock
entry are checked once xtc_lane has them. The awake time N is xtc_lane's
localparam HOLD_CYCLES. A lane is idle in a cycle when, in that cycle and
the N cycles before it, the lane was out of reset, scan_en was low and no
valid word stood at c0. No root gate passes a clock edge at the end of an idle
cycle, except the LMS gate in the cycle in which tap_write reaches the lane
pin and the cycle after. Each gate's enable must be high in every cycle in
which its registers load.

.. list-table::
   :header-rows: 1

   * - root gate
     - enable high while a valid word stands at
     - and also
   * - u_gate_fir
     - c0 to c6
     - reset
   * - u_gate_decoder
     - c5 to c73
     - reset
   * - u_gate_lms
     - c71 to c75
     - reset, and the cycle after tap_write reaches the lane pin

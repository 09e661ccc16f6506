=====================
Microburst-XTC ports
=====================

This document gives what is seen at the ports and registers of xtc_top and
xtc_lane. Number formats, the code and the pipeline are in the specification.

xtc_top ports
=============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - core_clk
     - in
     - 1
     -
     - north middle
     - datapath clock, 941 ps
   * - rst_n
     - in
     - 1
     - async
     - west
     - core and capture reset, active low
   * - fwd_clk0 .. fwd_clk3
     - in
     - 1
     -
     - south, under lane N
     - forwarded clock of lane N
   * - fe_data0 .. fe_data3
     - in
     - 28
     - fwd_clkN
     - south, under lane N
     - four samples, slot k in bits [7k+6:7k]
   * - fe_valid0 .. fe_valid3
     - in
     - 1
     - fwd_clkN
     - south, under lane N
     - word valid
   * - fe_start0 .. fe_start3
     - in
     - 1
     - fwd_clkN
     - south, under lane N
     - group cycle 0, read only with fe_validN
   * - fec_data
     - out
     - 32
     - core_clk
     - north
     - corrected data bits, lane i in [8i+7:8i], zero when its valid is low
   * - fec_valid
     - out
     - 4
     - core_clk
     - north
     - lane i data valid
   * - pclk
     - in
     - 1
     -
     - west
     - APB clock, 100 MHz
   * - presetn
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - apb_addr
     - in
     - 12
     - pclk
     - west
     - byte address
   * - apb_sel, apb_enable, apb_write
     - in
     - 1
     - pclk
     - west
     - APB3 PSEL, PENABLE, PWRITE
   * - apb_wdata
     - in
     - 32
     - pclk
     - west
     - write data
   * - apb_rdata
     - out
     - 32
     - pclk
     - west
     - read data, valid with apb_ready in the access phase, else zero
   * - apb_ready
     - out
     - 1
     - pclk
     - west
     - PREADY, registered, low during presetn
   * - apb_slverr
     - out
     - 1
     - pclk
     - west
     - PSLVERR, valid with apb_ready
   * - scan_en
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in func mode
   * - scan_mode
     - in
     - 1
     -
     - west
     - test mode, 0 in func mode
   * - scan_in
     - in
     - 8
     -
     - west
     - chain inputs
   * - scan_out
     - out
     - 8
     -
     - west
     - chain outputs

xtc_lane ports
==============

Every input and output is a register at the pin, except clocks, scan and the
capture inputs. The cycles that the specification gives for cfg_enable,
cfg_lms_enable and cfg_step (DISABLED in the next cycle, LMS enable sampled in
c73, the step applied in c75) count from these registers, one cycle after the
pin. The aggressor buses order lanes i+1, i+2 and i+3 modulo 4 in
bits [28a+27:28a].

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - core_clk
     - in
     - 1
     - north, middle
     - datapath clock
   * - lane_rst_n
     - in
     - 1
     - north, middle
     - reset, synchronous to core_clk, active low, low for at least 10
       core_clk cycles as xtc_top drives it
   * - fwd_clk
     - in
     - 1
     - south, middle
     - forwarded clock
   * - fe_data, fe_valid, fe_start
     - in
     - 28, 1, 1
     - south
     - front-end word, captured on fwd_clk
   * - live_out
     - out
     - 28
     - north
     - zero-forced samples at c1
   * - agg_live
     - in
     - 84
     - north
     - other lanes' live_out
   * - dl_wdata
     - out
     - 64
     - north
     - SRAM word at c5
   * - dl_wen
     - out
     - 1
     - north
     - SRAM write enable, 1 once the lane is out of reset
   * - dl_rdata
     - in
     - 36
     - north
     - delayed y of this lane, bits [35:0] of its SRAM read register
   * - agg_delayed
     - in
     - 84
     - north
     - other lanes' delayed raw samples
   * - out_data
     - out
     - 8
     - north
     - corrected bit pairs of slots 0 to 3
   * - out_valid
     - out
     - 1
     - north
     - out_data valid
   * - cfg_enable
     - in
     - 1
     - north
     - lane enable
   * - cfg_lms_enable
     - in
     - 1
     - north
     - LMS updates allowed
   * - cfg_step
     - in
     - 4
     - north
     - step-size shift
   * - tap_write
     - in
     - 1
     - north
     - one-cycle tap write strobe
   * - tap_index
     - in
     - 4
     - north
     - tap a x TAPS + t for writes and reads
   * - tap_wdata
     - in
     - 12
     - north
     - tap write value
   * - tap_rdata
     - out
     - 12
     - north
     - tap selected by tap_index, two cycles after tap_index
   * - stat_corrected
     - out
     - 4
     - north
     - one-cycle pulse per slot whose codeword was corrected, in c72 of the
       group's word at group cycle 0
   * - stat_uncorrectable
     - out
     - 4
     - north
     - one-cycle pulse per slot whose codeword had a double error, in c72 of
       the group's word at group cycle 0
   * - stat_misalign
     - out
     - 1
     - north
     - one-cycle pulse when the lane leaves RUN out of step, in the cycle in
       which align_running falls
   * - align_holding
     - out
     - 1
     - north
     - the lane holds a start word
   * - align_running
     - out
     - 1
     - north
     - the lane is in RUN, high from c1 of the start word
   * - align_go
     - in
     - 1
     - north
     - start RUN with the held word. It is taken only while the lane holds
       at a read-side fill from 6 to 16, or from 2 to 21 at the second
       align_go in a row that finds it holding, and the held word is then at
       c0 as group cycle 0 two cycles after align_go is high at the pin.
   * - scan_en, scan_mode
     - in
     - 1
     - north
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 4
     - north
     - chains: three on core_clk, one on fwd_clk

Register map
============

Addresses are byte addresses on apb_addr[11:0]. An address with apb_addr[1:0]
not zero, or not in the table, ends with apb_slverr and changes nothing. A
write to a read-only register ends with apb_slverr. Bits not named read as
zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - ro
     - 0x58544300 + TAPS
     - identification, answered on pclk without a transfer
   * - 0x004
     - CONTROL
     - rw
     - 0x0000071F
     - [3:0] lane enable, [4] LMS enable, [11:8] step
   * - 0x008
     - STATUS
     - ro
     -
     - [3:0] lane in RUN, [7:4] lane holding
   * - 0x00C
     - CLEAR
     - wo, reads 0
     -
     - writing 1 to bit i clears lane i's counters
   * - 0x020 + 0x10 i
     - CORRECTED_i
     - ro
     - 0
     - [15:0] codewords corrected, saturating
   * - 0x024 + 0x10 i
     - UNCORRECTABLE_i
     - ro
     - 0
     - [15:0] codewords with a double error, saturating
   * - 0x028 + 0x10 i
     - MISALIGN_i
     - ro
     - 0
     - [15:0] times the lane left RUN out of step, saturating
   * - 0x02C + 0x10 i
     - ALIGN_MISS_i
     - ro
     - 0
     - [15:0] times the lane was left out of a common start, saturating
   * - 0x100 + 0x40 i + 4 n
     - TAP_i_n
     - rw
     - 0
     - [11:0] tap n = a x TAPS + t of lane i, sign-extended on read;
       n below 3 x TAPS

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB tap write in the cycle in which the LMS updates that tap
     - The written value is stored and the LMS update of that cycle is lost.
       The next update starts from the written value.
   * - counter read while the counter counts
     - The read returns the counter as it stood at the end of the core cycle
       of the snapshot. An event in that cycle is counted and shows in the
       next read. A group's codewords are counted from c74 of its word at
       group cycle 0, the cycle in which that word is on fec_data. Counters
       saturate at 0xFFFF.
   * - CLEAR of a lane while its counters count
     - The clear wins over an increment in the same cycle. Events up to one
       cycle after the clear reaches the core are lost, later ones counted.
   * - CONTROL written while lanes run
     - The new settings reach the lanes in the same core cycle for all four.
       A step or LMS-enable change applies from the next word that reaches its
       update stage. Clearing a lane's enable stops it in the next cycle
       without a misalignment count; setting it makes the lane seek and join at
       the next group.
   * - tap read while the LMS updates the tap
     - The read returns the tap register as it stood two cycles after the
       index reached the lane; either the value before or after an update of
       that cycle may be returned, and both are valid snapshots.
   * - APB access while the core side is in reset, or one that is waiting when
       rst_n asserts
     - Ends with apb_slverr and no effect. Reads of ID and CLEAR are answered
       as usual. An access that starts within 60 ns after rst_n rises can
       still end so, because the core side refuses requests for 32 core_clk
       cycles after its reset, until a request that the APB side raised
       before it saw the reset has reached it.
   * - presetn during an access
     - The access ends without a response. req, apb_ready, apb_slverr and
       apb_rdata are low throughout presetn, from its fall. If a core_clk edge
       sampled req high before presetn fell, the transfer is performed exactly
       once. A write then changes its core register at the latest at the third
       core_clk edge after presetn falls, and a tap register two edges later.
       Otherwise the transfer is not performed. The first access after
       presetn waits until the core side has released the last transfer. It
       takes at most one pclk cycle more than usual.
   * - two APB accesses
     - APB allows one access at a time, and each transfer completes in the
       core before the next request is raised, so accesses take effect in
       their order on the bus.

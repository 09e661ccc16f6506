=============
Design review
=============

The plan was reviewed against the requirements before design work began, and
again later on a second reading. Each row gives the failing case that was shown,
its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``test=workload`` and so on). A covering
run that is not yet passing is marked as open in the README.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The FIR adds the products, so with a coupling of 0.125 and a tap at 0
       the error sign follows the aggressor. Adding the gradient drove the tap
       to +2047 in about 137 cycles and doubled the crosstalk.
     - serious
     - The tap is updated by subtracting the shifted gradient.
     - model test of convergence toward -128; ``test=workload`` taps and
       corrected count against the model
   * - DR2
     - In group cycle 0 the previous word belongs to a group about 60 ns
       earlier on the line. Taps 1 and 2 of slots 0 and 1 used it.
     - serious
     - Previous-word aggressor samples are zero in group cycle 0, in the FIR
       and in the gradient.
     - model test with random data between groups; ``test=workload`` bit for
       bit against the model
   * - DR3
     - With a toggle handshake, presetn alone reloaded the core's settings,
       rst_n alone reset the shadows, and an access started as rst_n asserted
       waited forever.
     - serious
     - Settings live only in core_clk registers; writes and reads are single
       transfers over a four-phase handshake with separate ack and err; an
       access that waits while the core side is in reset ends with
       apb_slverr.
     - ``test=reset_core``, ``test=reset_apb``
   * - DR4
     - A 16-entry FIFO could not absorb 8 cycles of lane skew.
     - serious
     - Lane skew is limited to 4 cycles at the pins, the depth is derived in
       the specification (now 32 entries, see R2-4), and a hold is abandoned
       at a read-side fill of 22.
     - ``test=align``: 4 and 5 cycles of skew with random fwd_clk phases
       align; at 9 cycles the late lane is counted and joins a group later,
       and at 10 it never joins (the plan's expectation for 6 cycles came
       from its 16-entry FIFO)
   * - DR5
     - One enabled lane without fe_start kept every lane out of traffic, and
       enabling a lane made all lanes pop again.
     - serious
     - Reads start a fixed time after the first holding lane; a lane not
       holding then is left out and counted; late or new lanes join at the
       running lanes' next group cycle 0.
     - ``test=align`` (lane without fe_start), ``test=join``
   * - DR6
     - A floor shift in the step size made a tap with a zero-mean gradient
       drift to -2048 in about 4,096 cycles.
     - serious
     - The shift acts on the magnitude and the sign is restored.
     - model test with no coupling at the reset step of 7 (taps within
       16 LSB); ``test=lane1_idle``. The 74-word loop delay makes steps below 6
       unstable, and the model test at step 4 is a listed miss
   * - DR7
     - Writing the SRAM only in active cycles replayed stale samples of an
       idle lane on the delayed bus.
     - serious
     - The SRAM is written in every cycle with the zero-forced samples.
     - ``test=lane1_idle``
   * - DR8
     - A lane output budget of 100 ps could not hold a scan flop's
       clock-to-output, a port buffer, the derate and the uncertainty.
     - serious
     - Lane outputs get 160 ps, inputs 100 ps and the top 500 ps.
     - lane func timing with these budgets; flat timing of the buses
   * - DR9
     - A 2% IR share for the top failed with one feed point per bump.
     - serious
     - 0.5% in a lane and 2.5% in the top, each bump modelled as feed points
       across its pad on the M9 straps.
     - ir check at both levels
   * - DR10
     - The bus budget left too little for clock skew between lanes.
     - minor
     - The top gets 500 ps, the lane clock pins are balanced within 30 ps, and
       the reserve is itemized in the specification.
     - flat timing; core_clk skew script
   * - DR11
     - The first lane outline was at 55.7%, not 58%.
     - minor
     - First outlines 73 x 57 um and 329 x 110 um, replaced after synthesis.
     - floorplan target script in CI
   * - DR12
     - The 425 ps output delay seemed to leave no room for the clock
       insertion.
     - minor
     - No change: port budgets count from the mean clock arrival, so the
       insertion cancels; port registers sit within 30 ps of the mean.
     - clocks check; fec port timing at the top

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A disabled lane's FIFO is written but not read. Enabled at a fill of
       14, it pops as fast as it is written, finds its start 14 cycles late
       and loses it to the writer during the hold.
     - serious
     - Entering SEEK loads the read pointer from the synchronized write
       pointer, which empties the FIFO; a disabled lane keeps its FIFO empty.
     - ``test=join`` (enable at an arbitrary fill)
   * - R2-2
     - With a toggle handshake, presetn during a transfer lets the request
       copy a stale acknowledge and replays the transfer for as long as
       presetn is low.
     - serious
     - Four-phase level handshake: presetn clears req and a new request waits
       for ack and err low; rst_n clears ack and sets err, and the core side
       accepts nothing until req is low.
     - ``test=reset_apb`` (presetn in each pclk cycle of a transfer)
   * - R2-3
     - When all lanes restart their groups off the old grid, every lane is out
       of step and no running lane is left to time a join.
     - serious
     - A lane that sees a start at the wrong group cycle holds that word; with
       no lane in RUN the common alignment procedure runs again.
     - ``test=realign``
   * - R2-4
     - The earliest lane joining a group whose read time the latest lane set
       waits up to 15 cycles, and one cycle of wander fills 16 entries.
     - serious
     - The depth is derived with twice the lane skew and wander: 24 cycles, so
       the FIFO has 32 entries.
     - ``test=join`` (earliest lane joining)

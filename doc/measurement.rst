Perthite-WUE measurement note
=============================

The engine's latencies and throughput were measured in simulation of the RTL,
and its idle ratio, power and IR drop on the layout of release 1.1, whose
clock gates are nested and whose bank macros are clocked only in their access
cycles. ``make signoff`` rebuilt that layout on a clean checkout of the release
commit d904bcc (run record Release 1.1), with the same final DEF as the
working build on which the figures were first taken. Release 1.0's figures, from the run
record Release 1.0, are given beside them where they changed. Each row names its run. Figures that
rest on the SRAM models are estimates. The macros have typical timing views,
simulation models with a one-cycle read, and no power figures beyond those of
the PDK's Liberty models and the specification.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
     - Estimate
   * - Lookup, port register to decision, taken at once
     - 6 cycles
     - 6 cycles
     - ``make check-latency`` in ``make signoff`` of release 1.1
     - yes, SRAM model
   * - Lookup, from the grant
     - 6 cycles
     - 6 cycles
     - as above
     - yes, SRAM model
   * - Lookup, with holds at L1
     - none
     - at most 64 cycles (workload), 24 (random run)
     - as above
     - yes, SRAM model
   * - Staging read to the outbound port
     - 5 cycles
     - 1 cycle
     - as above
     - yes, SRAM model
   * - Sustained throughput
     - at least 500 lines per 1000 cycles
     - 513 (34.9 GB/s)
     - sign-off bench check, ``test=workload``, ``make signoff`` of release 1.1
     - no
   * - Peak throughput
     - 1000 lines per 1000 cycles
     - 1000 (68.0 GB/s)
     - sign-off bench check, ``test=burst``, as above
     - no
   * - Idle ratio, standard cells
     - at most 15%
     - 3.9% (8.1% in 1.0)
     - ``make idle-ratio`` in ``make signoff`` of release 1.1
     - no, macros left out
   * - Power, sustained window at TT
     - none
     - 134.1 mW (146.0 in 1.0), of which 20.9 mW standard cells and
       113.2 mW macros
     - sign-off power check, as above
     - yes, macro power
   * - Static IR drop, ``VDD`` / ``VSS``
     - at most 3%
     - 1.49% / 1.70% (10.4 / 11.9 mV of 0.70 V)
     - sign-off IR check, as above
     - yes, macro power

Latency
-------

The latencies are measured as the Perthite-WUE specification, section Latency,
defines them, by a monitor that ``make check-latency`` binds into the RTL. It
runs the workload and the first random run of the testbench. The workload gave
61 lookups taken at once, 1,501 lookups from the grant and 1,245 staging reads,
and the random run 2,363, 4,579 and 3,269. Every sample of a kind had the same
latency, and all four banks gave the same figures. The long waits of the
workload come from writes held at L1 while every tracker is busy. The macros'
simulation models read in one cycle, as their timing views do, so the lookup and
staging read latencies are estimates of the real memories' behaviour. The
sign-off RTL check compares the final netlist with the RTL, and the latencies
were not measured on the netlist.

Throughput
----------

The testbench measures the sustained rate over a window of the workload run,
from 1519 to 3401 ns (2,000 cycles), after a warm-up in which ownership
operations install the sharers. In that window every write has two remote
sharers and every acknowledgment returns 96 cycles after its flit leaves. The
burst run offers 32 lines and counts them accepted in 32 consecutive cycles. A
line is 64 bytes, so at 1.0627 GHz the two rates are 34.9 and 68.0 GB/s. The
sign-off bench check runs both on the RTL.

Idle ratio
----------

``make idle-ratio`` simulates the workload on the final netlist and dumps the
activity of two windows, the sustained one and an idle one from 3551 to
4492 ns in which every port is quiet and no tracker is outstanding. The power of
each window is then computed at TT with the final SPEF, and the script divides
the idle standard-cell power by the sustained. The macros are left out, because
their power is an estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Sustained (mW)
     - Idle (mW)
   * - Clock network
     - 6.468 (5.655)
     - 0.571 (1.371)
   * - Registers
     - 8.952 (8.895)
     - 0.225 (0.226)
   * - Logic
     - 5.537 (5.787)
     - 0.032 (0.053)
   * - Standard cells
     - 20.956 (20.337)
     - 0.827 (1.651)
   * - Macros, left out
     - 35.180 (46.934)
     - 2.320 (2.320)

Release 1.0's figures are in parentheses. In the idle window the root gate is
closed, and the clock reaches only the free part of the tree: 49 buffers,
160 flip-flops and the clock pins of the root gate and the seven port gates
(the Perthite-WUE specification, section Clock gating and idle). That part
draws 0.571 mW, 69% of the idle standard-cell power, and the registers' 0.225
mW is mostly leakage of all 17,993 flip-flops. In 1.0 the clock pins of all
143 gates and the tree to them toggled, 1.371 mW. The sustained standard-cell
power rose by 3.0% in this run, with eleven more gates, more hold buffers
and a deeper tree, and sign-off's power check gives 20.921 mW against 1.0's
20.926. The macros draw their leakage alone.

Power
-----

The sign-off power check simulates the workload on the final netlist and
annotates the activity of the sustained window on every one of 301,655 pins. It
computes power at TT (0.70 V, 25 C) with the extracted parasitics. Glitches are
left out, because the simulation has no cell delays. The check gave 134.1 mW
(146.0 in 1.0), of which Liberty accounts for 56.1 mW (45.3 mW internal, 8.4 mW
switching and 2.4 mW leakage) and the specification's macro figures for
78.0 mW. The standard cells draw 20.9 mW, as in the idle-ratio run, which takes
its activity from the simulator's own dump of the same window.

The macro power of 113.2 mW (125.1 in 1.0) is the sum of two estimates. The
check computes each macro's power from the PDK's Liberty model with the
workload's activity,
as for any cell, and then adds the setting ``power.macro_mw`` of the
specification's limits to every instance (6.0 mW for each ``fakeram_256x128``
and 3.0 mW for each ``fakeregfile_64x64``). The specification gives its 78.0 mW
as the macros' power at full rate, so the sign-off figure counts the macros
twice, once at the workload's activity and once at full rate.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 8 bank macros (``fakeram_256x128``)
     - 10 staging macros (``fakeregfile_64x64``)
     - Total
   * - Leakage
     - 1.03
     - 1.29
     - 2.32
   * - Internal
     - 2.97 (14.71)
     - 29.50
     - 32.47 (44.21)
   * - Switching of the nets they drive
     - 0.01 (0.18)
     - 0.36
     - 0.37 (0.57)
   * - Liberty models
     - 4.01 (15.93)
     - 31.15
     - 35.16 (47.10)
   * - Specification's figure, added
     - 48.00
     - 30.00
     - 78.00
   * - Sign-off macro power
     - 52.01 (63.93)
     - 61.15
     - 113.16 (125.10)

Release 1.0's figures are in parentheses where they changed. The parts come
from the check's table of instance power (``make check-macro-power``) and its
activity file.
The PDK's models give no read or write energy. Each macro leaks 128.9 uW
whatever it does. Its internal power is an energy of 1.345 pJ for every edge at
a clock pin, whether the macro is enabled or not, and 0.013 pJ for every edge
at an enable pin.

.. list-table::
   :header-rows: 1

   * - Part of one macro
     - Bank macro
     - Staging macro
   * - Clock pins and their activity
     - ``clk``, running in 12.8% of the cycles, 0.37 mW (64.2% and 1.835 mW
       in 1.0)
     - ``rclk`` and ``wclk``, each running in 51.4% of the cycles, 1.468 mW
       each
   * - Enable pins and their activity
     - ``ce_in`` high in 12.9% of the cycles, ``we_in`` never, 0.004 mW
     - ``ren_in`` and ``wen_in`` each high in 51.4% of the cycles, 0.014 mW
   * - Leakage
     - 0.129 mW
     - 0.129 mW
   * - Switching of the read data nets
     - 0.019 to 0.035 mW
     - 0 to 0.076 mW
   * - Liberty total
     - 0.50 mW (1.99 to 2.00 in 1.0)
     - 3.08 to 3.14 mW
   * - Sign-off total, with the specification's figure
     - 6.50 mW (7.99 to 8.00 in 1.0)
     - 6.08 to 6.14 mW

Each bank macro is read for one line in four, 128 times in 1,000 cycles, and
never written in the sustained window, because writes leave the cache as it is.
Its clock pin is driven from its own gate, which opens only in the cycles in
which the macro is read or written, 257 of the window's 2,000 (``make
check-gating``). In 1.0 it was driven from the bank's gate, which ran while
any request was in the bank's pipeline, about five cycles for each read. Each staging
macro is written and read once for every line, on clocks gated by its own
enables. The address, data and mask pins got no internal power in the check,
although the models give them 0.013 pJ an edge. Counted, they would add about
2.5 mW, nearly all of it on the staging write data. At full rate, with every
clock running in every cycle, the models would give 2.99 mW for a bank macro and
5.85 mW for a staging macro (82.4 mW in all), against the specification's 6 and
3 mW.

IR drop
-------

The sign-off IR check takes each instance's power from the power check, macros
included, and solves the static drop of each net with its 16 M9 pin shapes as
ideal sources. The whole 134.1 mW is drawn, so each bank macro enters with
6.5 mW and each staging macro with about 6.1 mW. The worst drops lie at the
staging macros' supply connections, 10.4 mV on ``VDD`` at
``u_staging.g_lane[6]`` (152.14, 102.48) and 11.9 mV on ``VSS`` at
``u_staging.g_lane[1]`` (128.70, 102.48), as in 1.0 (10.5 and 12.0 mV). No
standard cell sees more than 5.7 mV on either net.

With the specification's 78.0 mW alone the block would draw 98.9 mW, 74% of the
figure analysed, with the staging macros at 49% of their power and the bank
macros at 92%. A static drop is linear in the currents, so the drop would fall
and could not rise. Because the peak lies on the staging macros' own
connections and is twice the worst drop at any cell, most of it comes from
their current, and the drop would fall to between about 49% and 74% of the
figures above: 0.7 to 1.1% on ``VDD`` and 0.8 to 1.3% on ``VSS``. This is a
scaling of the signed-off result, not a run. The signed-off drop, with the
macros counted twice, is the pessimistic figure and meets the 3% limit.

Fast grade
----------

The fast grade (release 2.0) runs the same RTL at 0.833 ns, so its latencies
and throughput in cycles are those above: 6 cycles from the inbound port
register to a decision, 1 cycle from the staging read to the outbound port
register, and 513 and 1000 lines per 1000 cycles sustained and at peak, now at
1.2 GHz. Its idle ratio, power and IR drop were measured on its own layout, in
the recorded build of commit b53c05c, which the release build of release 2.0
repeats (run record Release 2.0). They are estimates on the same terms as
above, with the specification's macro estimates for the grade (6.78 and
3.39 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast grade
     - Run
   * - Standard-cell power, sustained / idle
     - 24.863 / 1.129 mW
     - ``make idle-ratio GRADE=fast``
   * - Clock network, sustained / idle
     - 8.361 / 0.826 mW
     - ``make idle-ratio GRADE=fast``
   * - Idle ratio
     - 4.5%
     - ``make idle-ratio GRADE=fast``
   * - Bank macros' Liberty power
     - 4.395 mW
     - ``make check-macro-power GRADE=fast``
   * - Power at TT, with the macros' estimate
     - 152.45 mW
     - sign-off's power check
   * - Static IR drop, worst rail
     - 1.92%
     - sign-off's IR check

The idle clock network draws more than release 1.1's 0.571 mW because the
free part of the tree toggles 13% more often, its buffers are SLVT, and the
tree holds more buffers; it still reaches only the 160 flip-flops and the
gates' clock pins that the RTL leaves on the free clock.

Release 2.1
-----------

Release 2.1 adds eight gates on spare cells and 21 rerouted nets to release
2.0's layout, and its figures are 2.0's: sustained power 152.449 mW at TT
(0.4 uW more), the macros' Liberty part 39.468 mW, the idle ratio 4.5%, the
bank macros 4.395 mW and the static drop 1.92%, all from its release run of
commit 446ee69 (run record Release 2.1). Its latencies and throughput in cycles
are those above; the bench's workload run takes 72 cycles more, for one more
register read in each register check.

Release 3.0
-----------

Release 3.0 is the standard grade laid out anew in the compact outline, with
2.1's function. Its latencies and throughput in cycles are those above: lookup
6 cycles when taken at once, staging read to the outbound port 1 cycle, 513
lines per 1000 cycles sustained and 1000 at peak. Its power at TT is close to
release 1.3's, since the tree is the standard grade's kind and the wires are
about 1% shorter.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 1.3
   * - Sustained power at TT
     - 134.26 mW
     - 134.46 mW
   * - Standard cells, of which clock network
     - 21.08 mW, 6.53 mW
     - 21.30 mW, 6.38 mW
   * - Macros' Liberty part
     - 35.17 mW
     - 35.16 mW
   * - Idle standard-cell power, share of the sustained
     - 0.784 mW, 3.7%
     - 0.861 mW, 4.0%
   * - Static drop, worst rail
     - 1.56%
     - 1.70%

The 3.0 figures come from the working build that the release run repeats (run
record Release 3.0); 1.3's from its rerun at commit 446ee69. Power and drop
rest on typical SRAM models and the specification's macro power, so they are
estimates.

Releases 1.4, 2.2 and 3.1
-------------------------

The mends of the sharer cache's line bits and of the ring acknowledge change
no latency or throughput in cycles: lookup 6 cycles when taken at once,
staging read to the outbound port 1 cycle, 513 lines per 1000 cycles
sustained and 1000 at peak, in all three. Their power stays within 0.6 mW of
the release before each.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (1.3)
     - 2.2 (2.0)
     - 3.1 (3.0)
   * - Sustained power at TT
     - 134.56 mW (134.46 mW)
     - 152.19 mW (152.45 mW)
     - 133.73 mW (134.26 mW)
   * - Standard cells, of which clock network
     - 21.44 mW, 6.48 mW (21.30 mW, 6.38 mW)
     - 24.62 mW, 7.85 mW
     - 20.60 mW, 6.06 mW (21.08 mW, 6.53 mW)
   * - Macros' Liberty part
     - 35.16 mW (35.16 mW)
     - 39.45 mW (39.47 mW)
     - 35.15 mW (35.17 mW)
   * - Idle standard-cell power, share of the sustained
     - 0.875 mW, 4.1% (0.861 mW, 4.0%)
     - 1.094 mW, 4.4% (1.129 mW, 4.5%)
     - 0.823 mW, 4.0% (0.784 mW, 3.7%)
   * - Static drop, worst rail
     - 1.70% (1.70%)
     - 1.92% (1.92%)
     - 1.56% (1.56%)

The figures come from the release runs in the run record Releases 1.4, 2.2 and
3.1, the earlier releases' from their own records. Power and drop rest on
typical SRAM models and the specification's macro power, so they are
estimates.

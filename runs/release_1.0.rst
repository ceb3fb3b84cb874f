Release 1.0
===========

Release 1.0 of ``wue`` is commit 59c7071. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit rebuilt the layout
from synthesis to GDS, wrote the hand-off views, ran the whole sign-off in both
modes at SS, TT and FF with the release bars, and ran every check of the
project's own, the views' checks among them, in 65 minutes on 8 cores
(runs/signoff/make_signoff_59c7071.txt)::

    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wue: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF has the same checksum as that of the closure run on ba12c41 and
of the working build, and the views built in the run equal the committed ones
byte for byte, so the flow repeats exactly at its pinned thread counts.

The RTL of 1.0 is that of commit 58cc4a8, the last change to rtl/ before the
freeze. From the freeze on, each RTL change names its reason in its commit
(doc/plan.rst, RTL freeze).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
   * - Setup slack ``func``, SS / TT / FF
     - at least 0
     - +94.7 / +241.5 / +296.3 ps
   * - Hold slack ``func``, SS / TT / FF
     - at least 0
     - +27.9 / +16.8 / +7.5 ps
   * - Setup slack ``shift``, SS / TT / FF
     - at least 0
     - +6.45 / +6.62 / +6.71 ns
   * - Hold slack ``shift``, SS / TT / FF
     - at least 0
     - +22.3 / +16.4 / +7.5 ps
   * - Die area
     - 46,199 to 46,201 um2
     - 46,200.4 um2 (175.50 by 263.25 um)
   * - Router violations, DRC
     - none
     - 0 and 0 (48,171 markers in 13 rules that stock blocks break too)
   * - LVS
     - pass
     - pass (macros as their LEF pins)
   * - IR drop, ``VDD`` / ``VSS``
     - at most 3%
     - 1.50% / 1.71% (estimate)
   * - Power, sustained window at TT
     - none
     - 146.0 mW, 125.1 mW of it the macros (estimate)
   * - Clock slew at registers, TT
     - at most 60 ps
     - 26.9 ps
   * - Port-register skew, ``func``
     - at most 47.05 ps
     - 10.8 ps (FF)
   * - Idle ratio, standard cells
     - at most 15%
     - 8.1%
   * - Lookup latency, taken at once and from the grant
     - at most 6 cycles
     - 6 and 6 (estimate, SRAM model)
   * - Staging read to outbound port
     - at most 5 cycles
     - 1 (estimate, SRAM model)
   * - Sustained and peak throughput, lines per 1000 cycles
     - at least 500, 1000
     - 513, 1000
   * - Coverage, lines / branches
     - at least 90%
     - 99.55% / 99.01%
   * - Placed cells, SLVT share
     - at most 28% SLVT
     - 75,816, 3.7%

The views' checks of the same run passed. The abstract pins all 1,661 ports as
routed (807 west, 737 east, 117 north), blocks M1 to M7 over the outline and
carries 16 ``VDD`` and 16 ``VSS`` straps on M9. The layout timed with
sign-off's libraries, parasitics and constraints gave sign-off's slack at all
77,468 endpoints within 0.0005 ps at SS and FF. Against that timing, the SS
model's largest gaps were 16.6 ps in setup, 11.7 ps in hold and 12.8 ps in
clock to output (allowed 18.8, 14.0 and 13.9 ps), and the FF model's 8.6, 7.7
and 9.7 ps (allowed 10.8, 10.0 and 12.1 ps), with no port outside.

Open and listed
---------------

Nothing is open in sign-off, and signoff/pending holds no row. Listed, none of
them a failing check: the macros have typical timing views and estimated power,
and sign-off adds the specification's macro figures to their Liberty power, so
power and IR drop are pessimistic estimates. The timing models' clock to output
arcs carry no derate, so a top applies its own, and the reset ports' arcs are
not compared with the layout. The model check's tolerance is one window for
each corner and figure. Against the layout timed with the flow's own
extraction, from which the models are written, the SS model's hold at
``cpl_ready`` differs by 4.9 ps, more than the 2 ps that the window allows for
the model's own error, and it passes because the window is corner-wide. The
clock gates are not nested. Four branches and one mutant are out of reach of the
testbench, and sign-off's RTL check rests 1,711 of 57,312 compare points on
random cycles. The thinnest margin is hold at FF in both modes, +7.5 ps at a
bank macro's write data pin.

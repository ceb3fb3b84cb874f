First routed pass
=================

The placed trial netlist of commit a670f80 was taken through the clock tree,
routing, fill, extraction and the GDS merge with ``make final`` (the stages of
commit 3f8fa8e), in about 2.5 minutes on 8 threads. This is a first pass: the
whole sign-off run has not been made on it.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - After the tree and repair
     - +21.6
     - +250.1
     - +11.5
     - +7.7
   * - Global route, before repair
     - -67.8
     - +184.6
     - +0.9
     - -3.4
   * - Global route, after repair
     - +24.7
     - +247.4
     - +15.7
     - +10.4
   * - Routed and extracted
     - +36.1
     - +262.0
     - +14.3
     - +5.3

The figures are the flow's own timing in functional mode, with TNS 0 at every
point after repair. The clock tree uses BUFx12f buffers with a BUFx24 root, and
reaches the registers of ``clk`` in 267 to 288 ps. The eight bank macros' clock
pins are taken off their gates' nets before the tree is built and joined to
the nearest leaf buffer of the same gate's tree afterwards, so that the macros
are clocked with their registers. Hold repair added about 7,500 buffers, about
a tenth of the cells, most of them on the macro inputs.

The router's checker reports 0 violations and the antenna check finds none
(the PDK has no antenna rules). Cells fill 12,722 um2, 59% of the core with the
macros, and 8.8% of the 77,458 cells are SLVT. Global routing was judged with a
capacity derating of 0.35 on M2 and M3 and 0.2 above, and 115 edges exceed
that derating by one track while keeping free tracks.

Sign-off's timing check was started on the final DEF and stopped before it
wrote its report, so no sign-off figure stands for this pass. Its logs showed
the clock slew at the registers over the PDK's 60 ps limit in one earlier
iteration (67.9 ps); that and the port-register skew are unchecked. Power, IR
drop, DRC, LVS and the equivalence of the routed netlist were not run.

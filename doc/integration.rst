Perthite-WUE integration notes
==============================

``wue`` is a hard block of 175.50 by 263.25 um that holds the write-update push
engine of one hub slice, with its 18 SRAM macros placed inside. It is placed
flat as one level, so the top sees one abstract, one netlist and one timing
model per corner. The signal pins lie on three edges (the home agent on the
west, the fabric on the east, and clocks, resets, ring and scan on the north),
and the supplies enter from above on M9. What is seen at the ports is specified
in the Perthite-WUE interface, which these notes do not repeat.

Figures are those of the layout of release 1.1, as rebuilt by ``make signoff``
on a clean checkout of the release commit d904bcc (run record Release 1.1), unless a
table names another run. Release 1.1 keeps 1.0's outline, pins and grid. Its
clock gates are nested and each bank macro has a gate of its own, so the clock
insertion delay is about 60 ps longer than in 1.0 and a top's tree must allow
for it (Clocks, below).

Releases 1.4, 2.2 and 3.1
-------------------------

These releases mend two faults of the RTL that every earlier release shares.
The sharer cache now stores and compares ``line[1:0]`` with the tag, so the
four lines that share ``line[36:2]`` have entries of their own, and a core
reset no longer cuts the ring acknowledge short (the Perthite-WUE
specification, section Functional ECO, and the interface, sections Inbound
header and Resets). Each release takes the form of the one before it in its
line, and each must be timed again at the top with its own models.

.. list-table::
   :header-rows: 1

   * - Release
     - Form and build
     - Outline, pins, abstract
     - Timing models
     - ``REVISION``
   * - 1.4, standard
     - Functional ECO on 1.1's routed layout, as 1.3 (``make signoff``)
     - 1.1's byte for byte (views/wue.lef, views/wue_pins.csv)
     - views/eco
     - none, 0x0A answers with ``error`` as in 1.3
   * - 2.2, fast
     - Laid out anew at 0.833 ns, as 2.0 (``make signoff-fast``)
     - The standard grade's byte for byte
     - views/fast
     - 0x0202
   * - 3.1, compact
     - Laid out anew in the compact outline, as 3.0 (``make signoff-compact``)
     - 3.0's byte for byte (views/compact)
     - views/compact
     - 0x0301

For a top they change the following:

- Release 1.4 keeps 1.1's clock tree cells and places, so the Clocks section's
  insertion delays stand. Its 32 new registers hang on the tree's leaf nets
  beside their siblings.
- Release 2.2's tree is built anew. Its insertion delay at SS is 228.4 to
  291.2 ps (mean 279.4 ps, skew 62.8 ps), against 245.6 to 315.2 ps in 2.0.
  Release 3.1's is 330.2 to 352.6 ps (mean 339.0 ps, skew 22.3 ps), against
  329.2 to 353.8 ps in 3.0. The figures at each corner are in the release
  record.
- Release 1.4 cannot be told from 1.3 by its registers, since neither has
  ``REVISION``.
- Both resets must be asserted at power-up with both clocks running, and the
  ring master discards a frame that a ring reset cuts short (the interface,
  section Resets).
- The constraints are unchanged.

Release 3.0
-----------

Release 3.0 is the standard grade in a compact outline: ``clk`` at 0.941 ns,
every port budget, mode and limit of the standard grade, and release 2.1's
function with ``REVISION`` reading 0x0300 (the Perthite-WUE interface, section
Registers). It is a layout of its own, built by ``make signoff-compact`` into
build/compact (the Perthite-WUE specification, section Compact derivative), and
it does not drop into the place of 1.x or 2.x. For a top it changes the
following:

- The die is 165.24 by 247.86 um (40,956.4 um2), against 175.50 by 263.25 um.
  The core is 2.16 um inside each edge, as before.
- The abstract and pin order are new views (views/compact/wue.lef and
  views/compact/wue_pins.csv). Every pin is on the same edge, in the same
  group and bit order and at the same 0.24 um pitch as in the standard grade,
  on the same layer. Each edge's run has moved as a whole: the west pins by
  -8.208 um (35.484 to 228.924 um), the east pins by -6.864 um (22.188 to
  198.828 um), both along y, and the north pins by -4.656 um along x (60.876 to
  88.716 um), with the east and north pins on the new die edges.
- The timing models are release 3.0's own (views/compact/wue_ss.lib and
  views/compact/wue_ff.lib), with the netlist, SPEF and stand-alone
  constraints that ``make views GRADE=compact`` builds in build/compact/views.
  The constraints are the standard grade's (constraints/func.sdc and
  constraints/shift.sdc).
- The clock tree is the standard grade's kind, built anew, so its insertion
  delay at SS is 329 to 354 ps (mean 341 ps), against 320 to 364 ps in release
  1.1, with the figures at each corner in the release record.
- ``REVISION`` reads 0x0300, so the hub's firmware can tell 3.0 from 2.1
  (0x0201) and from 1.3 and 2.0 (``error``). Major release 3 runs ``clk`` at
  0.941 ns.
- The block holds about 1% spare cells (``spare_g*``) for metal-only changes,
  as release 2.0 does.

Release 2.1
-----------

Release 2.1 is the fast grade with the read-only ``REVISION`` register at 0x0A,
which reads 0x0201 (the Perthite-WUE interface, section Registers). The hub's
firmware reads it to tell which release is fitted, since ``ID`` is the same in
every release: release 2.1 answers with its value, and releases 1.3 and 2.0
answer the read with ``error``. The register was added by a metal-only ECO on
release 2.0's routed layout (the Perthite-WUE specification, section Revision
register), built by ``make signoff-fast-eco`` into build/fast_eco. For a top it
changes the following, and nothing else:

- The GDS differs from 2.0's in the masks of M1 to M4 and V1 to V3 alone,
  around ``u_regs`` and the spare groups 66 to 68. Every cell, the fill, M5 to
  M9 and V4 to V9 are 2.0's, and sign-off's frozen check holds them.
- The outline, pins, pin order, supplies, blockages and abstract are 2.0's, and
  so the standard grade's, byte for byte (views/wue.lef and
  views/wue_pins.csv).
- The timing models are release 2.1's own (views/fast_eco/wue_ss.lib and
  views/fast_eco/wue_ff.lib), with the netlist, SPEF and stand-alone constraints
  that ``make views GRADE=fast LAYOUT=metal`` builds in build/fast_eco/views.
  Eight spare cells now carry logic and 21 nets are routed anew, all around
  the register block. The models' figures are 2.0's within 2.8 ps at SS and
  1.0 ps at FF, the largest at ``ring_in[7]`` and ``ring_clk``, whose ring node
  sits beside the new wires.
- The clocks, the port budgets, the clock tree and its insertion delay are
  2.0's, as given in the next section, since the tree is held by the frozen
  check.

Fast grade (release 2.0)
------------------------

Release 2.0 is the fast grade of the same engine: the core clock at 0.833 ns
(1.2 GHz), a layout of its own in the same outline and pins (the Perthite-WUE
specification, section Fast grade). It has release 1.3's function and is built
by ``make signoff-fast`` into build/fast. For a top it changes the clock and
the port budgets, and nothing in the abstract or the pin order:

- The outline, pins, pin order, supplies, blockages and abstract are the
  standard grade's, byte for byte (views/wue.lef and views/wue_pins.csv), and
  sign-off's rebuilt check compares the fast grade's views with them. The power
  grid's design is the standard grade's.
- ``clk`` is 0.833 ns in ``func``. The home agent ports' budget is 333 ps and
  the fabric ports' 416 ps, the same 40% and 50% of the period, and the scan
  outputs are timed in ``func`` at 250 ps. ``ring_clk``, scan shift, the ring's
  1.8 ns and the tester's 3 ns are unchanged. The constraints are
  constraints/fast/func.sdc and constraints/shift.sdc.
- The timing models are the fast grade's own (views/fast/wue_ss.lib and
  views/fast/wue_ff.lib), with the netlist, GDS, SPEF and stand-alone
  constraints that ``make views GRADE=fast`` builds in build/fast/views.
- The tree is the fast grade's own, so its insertion delay and skew are those
  of the table below, not of the Clocks section.
- The macro power estimates at full rate are 6.78 and 3.39 mW (88.14 mW for
  the 18 macros), scaled from the standard grade's by the clock ratio, and the
  block's sustained power at TT is 152.4 mW, against 134.5 mW for the standard
  grade. The static drop is at most 1.92% on a rail.
- The block holds about 1% spare cells (``spare_g*``) for metal-only changes.
  Their outputs are open and their inputs tied low, so a top sees them only as
  cells in the netlist.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, min / mean / max (ps)
     - Skew (ps)
     - Mean arrival at sign-off (ps)
     - Port-register skew (ps)
   * - ``clk``
     - SS
     - 245.6 / 297.1 / 315.2
     - 69.6
     - 275.9
     - 13.3 (limit 41.65)
   * - ``clk``
     - TT
     - 193.7 / 231.8 / 245.0
     - 51.3
     - 216.2
     - 10.1
   * - ``clk``
     - FF
     - 167.0 / 198.2 / 208.8
     - 41.8
     - 185.3
     - 11.0
   * - ``ring_clk``
     - SS
     - 95.9 / 105.8 / 108.9
     - 13.0
     - 99.2
     - 5.7 (limit 200)

The figures come from ``make check-clocks GRADE=fast`` and the sign-off run
of the fast grade's recorded build (commit b53c05c), which the release build
repeats. The early end of the ``clk`` insertion
delay is that of the registers that useful skew clocks one or two buffers
earlier (the Perthite-WUE specification, section Useful skew); none of them is
a port register, so the port-register skew is smaller than the standard
grade's. Clock slew at the register clock pins is at most 55.1 ps at SS and
49.8 ps at TT.

Release 1.3
-----------

Release 1.3 has release 1.2's function: every read past a table's end gives
zero, nothing at the ports changes, and the locked testbench passes unchanged.
It takes the change into the routed layout of release 1.1 by a new functional
ECO, which gates each read once and removes the 1.1 cells that the patch leaves
without load (the Perthite-WUE plan, section Functional ECO). For a top,
nothing changes from 1.2 but the timing models:

- The outline, pins, pin order, supplies, blockages and abstract are those of
  1.1, byte for byte (views/wue.lef and views/wue_pins.csv), and sign-off's
  frozen check holds the ports, pins, pin order, outline, placement and clock
  tree to 1.1's routed database.
- The clock tree is 1.1's, so the clock insertion delays and skew that the
  Clocks section gives stand.
- The netlist, GDS, SPEF and both timing models are renewed from the ECO's
  layout; the models are committed in views/eco. Against 1.1's models
  (``scripts/compare_models.py views/wue_ss.lib views/eco/wue_ss.lib``), 184
  ports of the SS model and 65 of the FF model change by more than 1 ps
  anywhere in their tables, and none has tables of another size. The largest
  changes are at ``own_req_valid`` (43.4 ps at SS, 11.6 ps at FF),
  ``scan_out[31]`` (34.6 ps at SS), ``cpl_data[7]`` (21.0 ps) and ``in_valid``
  (14.3 and 4.7 ps), and the minimum period of ``clk`` at SS rises from 882.0
  to 900.8 ps with the smaller internal setup margin. A top that timed against 1.1's
  or 1.2's models must time again.
- The constraints are unchanged.

Release 1.2
-----------

Release 1.2 changes the block's function only where a table is read past its
end: the inbound and ownership skid heads and their set interlock picks, the
completion queue's head and the word buffer's load now give zero there, as the
Perthite-WUE plan, section Reads past a table's end, defines. The design never
makes those indexes, so nothing that the ports can see changes, and the
locked testbench passes unchanged. The change is taken into the routed layout
of release 1.1 by a functional ECO (the plan, section Functional ECO): every
cell of 1.1 keeps its master, place and orientation, new cells go into free
sites, and only the nets whose pins changed are routed again. For a top:

- The outline, pins, pin order, supplies, blockages and abstract are those of
  1.1, and sign-off's frozen check holds the ports, pins, pin order, outline,
  placement and clock tree to 1.1's routed database.
- The clock tree is 1.1's, so the clock insertion delays and skew that the
  Clocks section gives stand.
- The netlist, GDS, SPEF and both timing models are renewed from the ECO's
  layout. Compared value by value with 1.1's (``scripts/compare_models.py``
  on the committed models of d904bcc and 311be53), 196 ports of the SS model
  and 56 of the FF model change by more than 1 ps anywhere in their tables.
  The largest changes are at ``in_valid`` (76.7 ps at SS, 25.8 ps at FF),
  ``own_req_valid`` (32.2 and 11.3 ps), ``scan_out[30]`` and a few
  ``out_data`` and ``in_header`` bits, and the SS model's tables of
  ``out_data[382]``, ``out_data[450]`` and ``scan_out[40]`` have another
  size. A top that timed against 1.1's models must time again.
- The constraints are unchanged.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 175.50 by 263.25 um (46,200 um2), origin at the lower left corner
   * - Core
     - 171.18 by 258.93 um, 2.16 um inside each edge
   * - Macros inside
     - 8 ``fakeram_256x128`` and 10 ``fakeregfile_64x64``
   * - Signal pins
     - 1,661
   * - Supply pins
     - ``VDD`` and ``VSS`` on M9 and M8

The outline was fixed at RTL freeze and is held by the sign-off goal on die
area (46,199 to 46,201 um2). Its derivation is given in the Perthite-WUE
specification, section Floorplan.

Pins
----

Every signal pin is a shape of 0.024 by 0.084 um on the die edge, and
neighbouring pins are 0.24 um apart, centre to centre. Each bus is in bit
order, with bit 0 at the lowest coordinate, which is the south end on the west
and east edges and the west end on the north edge. The ports follow each other
along an edge in the order of the table, from the lowest coordinate up.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Span (um)
   * - West
     - M4
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data``, ``in_valid``,
       ``in_ready``, ``in_header``, ``in_byte_en``, ``in_check``,
       ``in_data``, ``own_req_valid``, ``own_req_ready``, ``own_req``,
       ``own_rsp_valid``, ``own_rsp``
     - 807
     - y = 45.13 to 238.57
   * - East
     - M4
     - ``out_data``, ``out_check``, ``out_byte_en``, ``out_header``,
       ``out_dest_mask``, ``out_valid``, ``out_credit``, ``ack_data``
     - 737
     - y = 29.29 to 205.93
   * - North
     - M5
     - ``rst_n``, ``clk``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``ring_rst_n``, ``ring_clk``, ``ring_in``, ``ring_out``
     - 117
     - x = 60.97 to 88.81

The south edge has no pins. The pin order view (``wue_pins.csv``) lists every
pin with its port, direction, edge, layer, position along the edge and
coordinates, all in um from the die's lower left corner, and is written from
the final DEF by ``scripts/pin_order.py``, which fails on a port of the netlist
without a pin or a pin off the edge.

Supplies and power grid
-----------------------

The block's grid has M1 and M2 rails under the cell rows, M5 and M6 straps at
5.4 um, M7 straps at 10.8 um, and M8 and M9 straps of 1.6 um at 10.8 um, which
carry power alone. The macros get their own M5 straps over their M4 supply pins.
The abstract gives both M9 and M8 straps as pin shapes, so the top can join on
either layer.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Shapes
     - Position of the first shape (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - vertical
     - 16
     - x = 8.76 to 10.36
     - y = 2.151 to 261.099
   * - ``VDD``
     - M8
     - horizontal
     - 24
     - y = 6.809 to 8.409
     - x = 8.76 to 172.404
   * - ``VSS``
     - M9
     - vertical
     - 16
     - x = 3.36 to 4.96
     - y = 1.409 to 261.099
   * - ``VSS``
     - M8
     - horizontal
     - 24
     - y = 1.409 to 3.009
     - x = 3.36 to 167.004

The shapes of each net repeat every 10.8 um. A top grid on M9 joins the block
by running its straps over the block's M9 pins at the same x positions and
width, so that they continue the block's straps. A top grid that ends on M8
joins the M8 pins in the same way. No top signal crosses the block on M8 or M9,
which the block keeps for power.

The sign-off IR-drop analysis feeds each net over the whole length of its 16 M9
pin shapes, as ideal sources. The drop in the top's grid up to and along those
straps therefore adds to the block's own figures below, and the chip's budget
must leave room for both.

.. list-table::
   :header-rows: 1

   * - Net
     - Static drop (``make signoff`` of release 1.1)
     - Limit
   * - ``VDD``
     - 10.4 mV, 1.49% of 0.70 V
     - 3%
   * - ``VSS``
     - 11.9 mV, 1.70% of 0.70 V
     - 3%

These drops are estimates, because they rest on the macros' estimated power.
The Perthite-WUE measurement note, section Power, gives the power behind them.

Blockages
---------

The abstract LEF blocks M1 to M7 over the whole outline, with the threshold
voltage implant layers. M8 and M9 hold the supply pins alone and have no
blockage, so that the top's grid can reach them. Top signals must not cross the
block, because its signal layers are M1 to M7 and M8 and M9 carry power only.
The signal pins lie inside the M4 and M5 blockage at the edge and are reached
from outside the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - Core
     - ``clk``
     - 941 ps
     - 10 ns
     - 17,927
   * - Register ring
     - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - 66

Both clocks have 28 ps of setup and 8 ps of hold uncertainty, and each drives
its own tree from its pin. The ring crossing is the only path between them (the
Perthite-WUE specification, section Clocks). The insertion delay below runs from
the clock pin to the register clock pins, as the late arrival with the 5%
derate. Port-register skew is the largest distance of a port register's clock
from the mean arrival of all registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, min / mean / max (ps)
     - Skew (ps)
     - Mean arrival at sign-off (ps)
     - Port-register skew (ps)
   * - ``clk``
     - SS
     - 326.8 / 339.7 / 364.2
     - 37.4
     - 313.7
     - 26.6 (limit 47.05)
   * - ``clk``
     - TT
     - 248.2 / 257.2 / 282.6
     - 34.5
     - 238.3
     - 26.8
   * - ``clk``
     - FF
     - 202.9 / 211.8 / 237.5
     - 34.6
     - 196.8
     - 26.6
   * - ``ring_clk``
     - SS
     - 110.7 / 115.7 / 117.9
     - 7.2
     - 108.1
     - 3.5 (limit 200)
   * - ``ring_clk``
     - TT
     - 81.0 / 85.4 / 87.3
     - 6.3
     - 79.8
     - 3.1
   * - ``ring_clk``
     - FF
     - 64.3 / 68.6 / 70.6
     - 6.3
     - 64.2
     - 3.1

The insertion delay and skew come from ``make check-clocks``, and the mean
arrival and port-register skew from the
sign-off run. The sign-off mean arrival is taken midway between the early and
late arrival, so it is lower than the report's late figures. Clock slew is at
most 33.1 ps at any register or macro clock pin at TT. The ``clk`` tree passes
one to four clock gates on its way to a register or macro (the Perthite-WUE
specification, section Clock structure), and the tree builder balances the
gated branches against the free one, so the insertion delay is longer than
1.0's (265.5 to 291.4 ps at SS) and the worst port register,
``u_egress.out_dest_mask[0]``, is 26.8 ps from the mean, against 10.8 ps. The block was timed with
every input, the clocks included, driven by a ``BUFx4_ASAP7_75t_R``.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized by plain
flip-flops in their own clock domain, so a reset takes effect only while its
clock runs. Both clocks must run while either reset is asserted. When each reset
takes effect and what becomes of the transfers in flight are given in the
Perthite-WUE interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Takes effect
   * - ``rst_n``
     - 24 ``clk`` cycles (22.6 ns)
     - at the fourth rising edge of ``clk`` at which it is low
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (16 ns)
     - at the third rising edge of ``ring_clk`` at which it is low

Either reset may be asserted alone or together with the other. A ring reset
alone leaves the core and its registers as they are. A core reset alone keeps
the ring node running, and the node answers every access with ``error`` until
the core's sweep has ended. ``in_ready`` and ``own_req_ready`` rise after that
sweep, no more than 264 cycles after ``rst_n`` rises. The lengths are derived in
the Perthite-WUE specification, section Resets. Each pin is bounded by one core
period from the pin to its synchronizer, and has no hold relation to either
clock. Both resets must be held high in scan shift.

Scan
----

Full scan uses 48 chains. Chain ``c`` runs from ``scan_in[c]`` to
``scan_out[c]``, and no chain mixes the clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - Data at ``scan_out``
   * - 0 to 45
     - ``clk``
     - 382
     - as shifted in
   * - 46
     - ``clk``
     - 355
     - inverted
   * - 47
     - ``ring_clk``
     - 66
     - as shifted in

``scan_en`` high selects shift, and it is also the test enable of every clock
gate, so the gated trees run while it is high. In shift both clocks run at 10
ns, both resets are held high, and every port has 3 ns in and out of the
tester's budget. ``scan_en`` is a constant in both modes, so the paths from its
pin are not timed, and a tester must let it settle before the first clock edge
after it changes. In functional mode ``scan_en`` and every ``scan_in`` must be
held low. The scan outputs then follow the last flip-flop of each chain, which
the top need not read, and are timed with 282 ps outside the block (1.2 ns for
``scan_out[47]`` on ``ring_clk``). The chain lengths and the
inversion of chain 46 come from the scan shift simulation of the final netlist
(``make check-scan SCAN_STAGE=final``), which shifts a pattern through every
chain.

Neighbour budgets
-----------------

Every input is registered at the block edge and every output is driven from a
flip-flop, so each port gives the neighbour a fixed share of the period. The
share outside the block is the input or output delay of the constraints. What
is left inside is the period less that share and the 28 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside, max
     - Outside, min
     - Inside
   * - Home agent (inbound, ownership, completion)
     - ``in_*``, ``own_*``, ``cpl_*``
     - West
     - ``clk``
     - 376 ps (40%)
     - 0
     - 537 ps
   * - Fabric (outbound, credits, acknowledgment)
     - ``out_*``, ``ack_*``
     - East
     - ``clk``
     - 470 ps (50%)
     - 0
     - 443 ps
   * - Register ring
     - ``ring_in``, ``ring_out``
     - North
     - ``ring_clk``
     - 1.8 ns of 4.0 ns
     - 0
     - 2.17 ns
   * - Every port in scan shift
     - all
     - all
     - both
     - 3 ns of 10 ns (30%)
     - 0
     - 6.97 ns

For an input, the neighbour's clock to output and the wire to the pin must fit
in the outside share, and the input may change from 0 ps after the edge. For an
output, the wire from the pin and the neighbour's logic and setup must fit in
the outside share, and the neighbour's hold must be met by an output that
changes from 0 ps after the edge. These times count from the clock edge as it
reaches the block's registers at their mean arrival (the table above), not from
the clock pin. Any skew between the neighbour's clock and that edge comes out of
the neighbour's share. The home agent is adjacent to the west edge and so gets
the smaller share, and the fabric ports cross the slice. The shares are set in
the Perthite-WUE specification, section Port budgets.

The timing models count from the clock pin, so their arcs include the insertion
delay. Their worst figures, as read back by ``make views``, are these.

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest clock to output
     - Largest setup
     - Largest hold
   * - SS
     - 545.9 ps (``in_ready``)
     - 437.1 ps (``ring_in[7]``)
     - 188.4 ps (``in_header[14]``)
   * - FF
     - 300.1 ps (``out_header[27]``)
     - 205.3 ps (``ring_in[7]``)
     - 125.2 ps (``in_header[14]``)

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - Held constant
     - Exceptions
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk`` 941 ps, ``ring_clk`` 4.0 ns
     - ``scan_en`` and ``scan_in`` low
     - ring crossing bounded at 941 ps each way without clock latency and
       without hold, reset pins bounded at 941 ps without hold
   * - ``shift``
     - ``constraints/shift.sdc``
     - both 10 ns
     - ``scan_en``, ``rst_n`` and ``ring_rst_n`` high
     - ring crossing bounded at 10 ns without clock latency and without hold

Both files drive every input from a ``BUFx4_ASAP7_75t_R``, load every output
with 5 fF (10 fF on the fabric ports), and derate cells and wires by 5% and the
macros by 10%. They give their port delays against the mean register arrival
through ``at_mean_arrival``, a procedure that they source from the sign-off
command's installation, so a session that reads them needs that file. Scan
output 47 and the ports of chain 47 count from ``ring_clk``, because that chain
holds the ring node's flip-flops.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints handed to chip integration are plain SDC and read without the
sign-off installation. ``make views`` writes one file for each mode and corner
from the project's files on the routed layout, with OpenROAD's ``write_sdc``.
Each port delay keeps its value and names as its reference pin the clock pin of
the register nearest the mean arrival of its clock, which is the register that
sign-off's timing of that mode and corner counts from. The first lines of each
file name these registers and the mean arrivals. The clocks are propagated in
every file, because the files describe the routed block.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Libraries
   * - ``wue_ss.sdc``
     - ``func``
     - SS
   * - ``wue_ff.sdc``
     - ``func``
     - FF
   * - ``wue_shift_ss.sdc``
     - ``shift``
     - SS
   * - ``wue_shift_ff.sdc``
     - ``shift``
     - FF

The reference register differs by corner, so no single file is right at both
corners, and each file must be read with the libraries of its own corner. It
also moves with the parasitics, so it is found on the layout extracted as
sign-off extracts it, by OpenROAD with the kit's via resistances. That
extraction is the hand-off ``wue.spef``. The flow's own extraction, from which
the timing models are written, puts the mean ``clk`` arrival at SS 3.8 ps
earlier on the layout of cb3b9b1, and a reference register chosen on it moved the port
slacks by 2.2 ps.

In mode ``shift`` every clock gate has its test enable held high. OpenSTA passes
no clock edge through the kit's ``ICG`` cells in that state, which leaves the
registers behind the gates untimed and out of the mean. Sign-off reads a copy
of the flop libraries in which the gates' enabled clock arc has no condition.
The files are resolved on the same copy (``build/wue/handoff/liberty``), and a
top that times mode ``shift`` in OpenSTA needs it too.

``make check-constraints``, part of ``make check-views``, reads each file in
OpenSTA (``sta``) with nothing from the sign-off installation, together with
the routed netlist ``wue.v`` and sign-off's libraries and parasitics of that
corner. Every endpoint must keep sign-off's slack, and every input the slack
that the project's constraints give it, within 1 ps. A file that sources
another file or calls ``at_mean_arrival`` or ``mean_clock_arrival`` fails
before it is timed. The largest differences on the 1.1 layout were these
(``make check-views`` in the release run of d904bcc).

.. list-table::
   :header-rows: 1

   * - File
     - Endpoints
     - Largest difference (ps)
     - Inputs
     - Largest difference (ps)
   * - ``wue_ss.sdc``
     - 77,488
     - 0.0005
     - 1,706
     - 0.0007
   * - ``wue_ff.sdc``
     - 77,487
     - 0.0005
     - 1,706
     - 0.0007
   * - ``wue_shift_ss.sdc``
     - 77,582
     - 0.0005
     - 1,708
     - 0.0078
   * - ``wue_shift_ff.sdc``
     - 77,581
     - 0.0005
     - 1,708
     - 0.0000

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/wue/views``. The abstract, both timing models and the pin order are
also committed under ``views/``, each with a first comment line that says that
``make views`` writes it, and sign-off's rebuilt check holds the committed
files equal to the ones just built. The GDS, netlist and SPEF are built, not
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``wue.gds``
     - Layout with the cells, wiring and supply grid
     - none
   * - ``wue.lef``
     - Abstract with pins and blockages
     - none
   * - ``wue_ss.lib``
     - Timing model, from the functional constraints without their driving
       cell
     - SS, 0.63 V, 100 C
   * - ``wue_ff.lib``
     - Timing model, as above
     - FF, 0.77 V, 0 C
   * - ``wue.v``
     - Final netlist, with the fill and tap cells and without supply pins
     - none
   * - ``wue.spef``
     - Parasitics of the final layout, extracted as sign-off extracts it
     - one RC model for every corner
   * - ``wue_ss.sdc``, ``wue_ff.sdc``
     - Constraints of mode ``func``, from ``constraints/func.sdc`` with the
       port budgets resolved
     - SS, FF
   * - ``wue_shift_ss.sdc``, ``wue_shift_ff.sdc``
     - Constraints of mode ``shift``, from ``constraints/shift.sdc`` in the
       same way
     - SS, FF
   * - ``wue_pins.csv``
     - Pin order
     - none

The macro cells in the GDS are empty, because the PDK gives no layout for
``fakeram_256x128`` and ``fakeregfile_64x64``. They must be replaced by the
memories' own layout before a chip-level DRC or LVS. The kit's extraction rules
hold one RC model, so one SPEF serves both corners.

The timing models are written in mode ``func`` from the functional constraints
without their driving cell, one corner a session. Their setup and hold checks
include the block's 5% derates, and their clock-to-output arcs do not, so a top
must apply its own cell-delay derate to the block's arcs, as ``wue_ss.sdc`` and
``wue_ff.sdc`` do. They carry no checks on ``scan_en`` and ``scan_in``, which
are constant there, nor on the reserved input bits, and the reserved completion
bits have no arcs. Shift timing at a top must be run from the netlist, the SPEF and
``wue_shift_ss.sdc`` or ``wue_shift_ff.sdc``.

``make check-views`` holds the views to the layout. The abstract must give
every port of the routed netlist as a pin with the layer, edge, rectangle and
direction of the routed DEF, block M1 to M7 over the whole outline, leave M8
and M9 open, and carry the DEF's ``VDD`` and ``VSS`` straps on M9. Each timing
model must have setup and hold checks for every timed input, a clock to output
arc for every timed output, and period and pulse-width checks on the clock
ports. Its setup, hold and clock to output figures are then compared, port by
port, with the layout timed as sign-off times it (sign-off's libraries,
parasitics and constraints, which must give sign-off's slack at every endpoint
within 1 ps). Each figure must lie within its own port's window, which runs
from the port's figure at sign-off's parasitics to its figure at the flow's own
extraction, from which the models are written, widened by 2 ps on either side
for the model's own error (4.6 ps at the ports timed against ``ring_clk``, the
ring ports and the ring clock's scan output ``scan_out[47]``, since the check's
wrapper drives that clock 2.6 ps late into the model's lumped pin). The models are
written with a gate's inputs on one net timed one at a time, as sign-off times
them. In the release run of d904bcc every one of the 3,132 figures of each
model lay within its window. The largest gaps between the SS model and the
layout at sign-off's parasitics were 17.0 ps in setup (``ring_in[1]``), 10.9
ps in hold (``in_header[27]``) and 14.2 ps in clock to output
(``cpl_data[9]``), each within the gap between the two extractions; against
the flow's extraction, from which it is written, the model was within 2.5 ps
at every port. The FF model's gaps to the layout were at most 6.8 ps. Each
signal port has a buffer beside its pin, so no port drives a long bare wire
that the model's lumped pin capacitance would time otherwise (the
Perthite-WUE specification, section Pins). The models were not used at a top.

Estimates
---------

The macros have typical timing views only, and their power is what the PDK's
models and the specification's figures state. Every figure that rests on them is
an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - Timing of every path into or out of a macro, and so the timing models
     - the macros' typical views, with a 10% derate at every corner
   * - IR drop
     - the macros' power, from the Liberty models and the specification
   * - Power
     - the macros' Liberty models and the specification's figures
   * - Lookup and staging read latency
     - the simulation models' one-cycle read

Release 1.2
===========

Release 1.2 defines every read past a table's end as zero and takes the change
into the routed layout of release 1.1 by a functional ECO. No release run of
1.2 has been made: the ECO's patch is not complete (runs/eco_1.2.rst). This
record holds, so far, the analysis of the clock arrivals on release 1.1's worst
setup paths, made for the speed grade that follows, since the ECO keeps the
clock tree of 1.1 as it is.

Clock arrival on the worst setup paths (R4-1)
---------------------------------------------

On the release 1.1 layout the ten worst ``func`` setup paths at SS all lose
about 50 ps to clock skew, and each of them has its capture register below two
clock gates. Nine start at the inbound read pointer ``u_ingress.in_rd[0]``,
which stays on the free clock because it must see a port's first valid in its
own cycle. Its clock passes eleven buffers of the free tree (``clkbuf_0_clk``
to ``clkbuf_leaf_12_clk``) and arrives at 336.9 ps. The root gate takes its
clock from the second of them, ``clkbuf_leaf_0_clk``, at 101.9 ps, and from
there the staging write words are reached through the root gate, three
buffers, the staging word gate and two buffers, at 287.0 ps. The remaining
path, the third worst, starts below the ingress unit gate, four buffers down
the root gate's tree, and ends below the tracker unit gate, one buffer down,
so it has the same shape with both ends gated.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Skew (ps)
     - Gates, launch
     - Gates, capture
     - Skew without derate (ps)
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[439]``
     - 69.7
     - 336.9
     - 287.0
     - 49.9
     - 0
     - 2
     - 18.8
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[370]``
     - 71.4
     - 336.9
     - 287.6
     - 49.3
     - 0
     - 2
     - 18.1
   * - ``u_ingress.l1_idx[0]``
     - ``u_tracker.alloc_idx_q[1]``
     - 72.2
     - 340.0
     - 286.0
     - 54.0
     - 2
     - 2
     - 22.8
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[400]``
     - 73.3
     - 336.9
     - 286.8
     - 50.1
     - 0
     - 2
     - 19.0
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[435]``
     - 74.1
     - 336.9
     - 287.7
     - 49.2
     - 0
     - 2
     - 18.1
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[410]``
     - 75.8
     - 336.9
     - 286.4
     - 50.5
     - 0
     - 2
     - 19.4
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[404]``
     - 76.3
     - 336.9
     - 287.2
     - 49.7
     - 0
     - 2
     - 18.6
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[402]``
     - 76.3
     - 336.9
     - 287.4
     - 49.5
     - 0
     - 2
     - 18.4
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.l1_data_error``
     - 76.8
     - 336.9
     - 288.6
     - 48.3
     - 0
     - 2
     - 17.1
   * - ``u_ingress.in_rd[0]``
     - ``u_ingress.stg_wr_word[406]``
     - 76.8
     - 336.9
     - 287.4
     - 49.5
     - 0
     - 2
     - 18.4

The slacks and clock arrivals are from OpenSTA with sign-off's SS parasitics
and the functional constraints, on the 1.1 layout of the sign-off run that
renewed runs/signoff.csv (its final DEF is release 1.1's, bf4b7d91…). The launch arrival is the late one and the
capture arrival the early one, as the setup check takes them, and the skew is
their difference before the reconvergence credit, which is 13.4 ps on the
nine paths from ``in_rd[0]`` and 25.9 ps on the tracker path. Sign-off's own
setup report lists only five paths of the ``clk`` group, so the ten were timed
again. Every slack matched sign-off's endpoint list to within 0.001 ps. The
gate counts are the ICG cells that the reports show on each clock path. The
last column is the same pair timed with the derates removed from the session,
which gives the difference in insertion delay alone.

About 19 ps of the skew is therefore a real difference in insertion delay.
Nominally, the free branch takes 224 ps below the split and the staging branch
205 ps. The remaining 31 ps is the 5% derate on those 430 ps of unshared clock
path, of which the reconvergence credit gives back 13 ps, because the two
paths share only the clock port and the first two buffers.

A tree that balanced the gated branches against the free one would remove the
nominal part, 17.1 to 22.8 ps on these paths. At SS the setup slack would gain
that amount times 1.05 where the launch branch is shortened, or times 0.95
where the capture branch is lengthened. That is about 18 to 20 ps on the nine
paths from ``in_rd[0]`` and 22 to 24 ps on the tracker path, so the worst of
the ten would move from +69.7 ps to about +88 ps (estimate). The derate part,
about 22 ps after the credit, stays with any tree that splits at the same
point with branches this long. It shrinks by 0.5 ps for every 10 ps of nominal
delay taken off either branch below the split. A balanced tree costs none of
the nearby paths their setup. Among the 400 worst setup paths of the ``clk``
group at SS (slack up to +120.2 ps), no path that starts at a flip-flop has its
capture clock later than its launch clock, and the smallest skew is 27.9 ps.
The next path that balancing of these branches would not reach is a bank
macro read into ``u_lookup.g_bank[3].u_bank.l4_word[2][22]`` at +86.8 ps. It
has four gates on each side, and the macro's own gate puts its launch clock
57.0 ps after the capture clock. Whether that lag can go depends on the
50 ps hold at the macros' address and data pins, which was not checked.

Direction matters for hold. Lengthening the staging branch uses the hold
margin into the staging words, and that margin is small at FF (below). The
18.8 ps at SS would be about 12 ps at FF, more than the 10.4 ps there.
Shortening the free branch instead uses the hold margin out of ``in_rd[0]``,
which is +32.9 ps at FF (to ``u_ingress.stg_wr_word[419]``), about 52 ps at SS,
with +221.6 ps of setup into the register. The hold out of the other 159
flip-flops on the free clock was not checked.

Useful skew toward the staging write words would delay the staging word
gate's branch, which clocks the 640 ``stg_wr_word`` registers and nothing
else. Setup out of them does not limit the delay. Their worst setup path at SS
is +211.3 ps to the chain output ``scan_out[26]``, and +498.4 ps to the
staging macros. Hold at SS is +49.9 ps. Hold at FF sets the limit. From
registers outside the branch the worst is +10.4 ps, at the scan input of
``u_ingress.stg_wr_word[64]`` from ``u_tracker.l2_line[17]``. Of these pins, 24
have less than 20 ps at FF and 167 less than 30 ps. At FF the clock delays are 0.63
of those at SS (the capture clock of ``stg_wr_word[439]`` arrives at 181.4 ps
against 287.0 ps, and ``in_rd[0]`` at 211.7 ps against 336.9 ps). So without
new hold buffers the branch can move about 10 ps at FF, which is about 16 ps
at SS (estimate). Moving it 32 ps at SS would need hold repair at 24 pins.
The eight staging paths would gain those 16 ps, but the worst slack of the
block would gain only 2.5 ps, because the tracker path (+72.2 ps) and the path
into ``l1_data_error`` (+76.8 ps) do not end on staging words. Delaying just
the eight capture registers would allow more (their own worst hold at FF, on
the data or scan input, is +29.8 to +46.3 ps). However, 258 of the 400 worst
paths end on staging words, the next at +81.1 ps, so delaying single
registers only moves the worst path.

In short, balancing the nested gates against the free tree recovers about
19 ps of the 50 ps on these paths, useful skew on the staging branch alone
about 16 ps on the staging paths before hold repair at FF, and neither removes
the 22 ps that the derate takes on the unshared branches. The hold figures at
FF come from sign-off's FF endpoint list and an OpenSTA run at FF that
reproduced it (+10.4 ps into the staging words, +8.0 ps worst overall). The
SS-to-FF ratio, the gains after a rebuild and the move without hold repair
are estimates from these reports, not a rebuilt tree. The OpenSTA runs read
the stock SEQ libraries, whereas sign-off reads a copy without a ``when``
condition on the ICG cells. The slacks agreed regardless. The staging words'
arrival, about 302 ps midway between early and late, lies below the 326.8 ps
minimum that the release table gives for the ``clk`` insertion delay at SS.
This was not looked into.

Tracker count
=============

The tracker count was swept over the range that the plan allows, on the RTL
of the first synthesis that fitted the scan plan. Each value was synthesized
at the slow corner with registers kept as written:

.. code-block:: sh

   for n in 58 60 62 64; do make synth N_TRACKERS=$n BUILD=build/ntrackers/$n; done

.. list-table::
   :header-rows: 1

   * - ``N_TRACKERS``
     - Standard cells
     - Cell area (um2)
     - Registers
     - Core clock registers
     - SLVT share
   * - 58
     - 61,869
     - 9,648
     - 17,701
     - 17,635
     - 3.4%
   * - 60
     - 62,713
     - 9,783
     - 17,971
     - 17,905
     - 2.7%
   * - 62
     - 64,717
     - 9,992
     - 18,241
     - 18,175
     - 3.4%
   * - 64
     - 64,343
     - 10,083
     - 18,511
     - 18,445
     - 3.0%

The 18 macros add 13,301 um2 in their Liberty views. Each tracker costs 135
registers and about 600 cells. The count at 64 falls below that at 62, which
lies within the spread of synthesis from one parameter value to the next.

Every value lies 19% to 24% above the planned 52,000 cells, and 58 comes
nearest. Of the 13,612 inverters at 58, 10,199 sit right behind a flip-flop,
because every flip-flop of the kit that has a scan twin drives QN alone and
registers keep their polarity.

All four values fit the scan plan. The ring clock takes one chain for its 66
registers, which leaves 47 chains of at most 400, or 18,800 registers, to the
core clock. An earlier state of the RTL had 18,961 core clock registers at 58
trackers, and the chain stitching stopped there.

Choice
------

The sustained workload decides between the two lowest values. Each row is the
testbench's workload run on a build whose parameter default was set to the
value, with a 96-cycle round trip and three destinations a line:

.. list-table::
   :header-rows: 1

   * - ``N_TRACKERS``
     - ``FIGURE lines_per_kcycle``
   * - 58
     - 496
   * - 60
     - 513

58 misses the goal of 500, so the build uses 60, the nearest value to the
planned size that meets it. The RTL of commit a670f80 at 60 synthesizes to 63,029 cells
with 17,993 flip-flops (``make synth``).

Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first draw
against the complete bench left five survivors in the entry code and one in an
egress queue, and the bench caught 25 of 30. The ecc run then gained errors at
every data and check bit of every inbound word, INJECT into every bank and way
position with high tag bits, exact counter checks at the end of every run, and
the credits run wraps every destination queue.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 411 s
           note: survivor 25 (all): rtl/wue_pkg.sv:137: bit 1 of a constant inverted in
           's == 7'(code_position(j))', in the logic of u_lookup.g_bank[3].u_bank.l4_word

Now 29 of 30 are caught, and 20 of 20 in control logic. Survivor 25 changes
the correction of a single error at code positions 40 and 42 (data bits 33 and
35) of a bank 3 cache way. The only way to put an error into a cache way is the
``INJECT`` register, which flips data bits 0 and 1, so no test through the
ports reaches it. It stays listed as a weakness of the bench: the entry code's
correction is exercised only at the two positions that ``INJECT`` reaches.

Release 1.1
-----------

The nested clock gates change the RTL, and so the draw. Sign-off's mutant
check on commit 752c5b1 (``signoff run --only mutants,coverage``) caught 27 of
30, and 20 of 20 in control logic, against the thresholds of 26 and 14. The
release run of d904bcc, on the same RTL, gave the same counts and survivors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 881 s
           note: survivor 11 (all): rtl/wue.sv:98: u_lookup.g_bank[3].u_bank.u_bank_gate.enable stuck
           at 1 in '|gate_request', in the logic of u_gate_root.enable (Yosys's $reduce_or, pin A, bit 4 of 9)
           note: survivor 14 (all): rtl/wue_staging.sv:18: u_staging.gate_request inverted
           note: survivor 26 (all): rtl/wue_pkg.sv:137: bit 1 of a constant inverted in
           's == 7'(code_position(j))', in the logic of u_lookup.g_bank[3].u_bank.l4_word

Survivors 11 and 14 change power alone. Survivor 11 holds one term of the
root gate's enable high, so the root gate opens in every cycle. Survivor 14
inverts the staging macros' request to the root gate, so the root opens
whenever the staging macros are idle, and in their access cycles the ingress
and egress requests keep it open. Every register and macro still sees exactly
the edges that its own gate's enable asks for, so no functional test can tell
them apart. ``make check-gating`` catches both: its bad cases
``regs_request`` (a term of the root's enable stuck high, as survivor 11) and
``staging_request`` (survivor 14 itself) pass the testbench and fail with
``gating: miss, gate u_gate_root has a clock edge with no child gate
enabled``. Survivor 26 is survivor 25 of the 1.0 draw, renumbered, and stays
out of reach for the reason given above.

Release 1.2 RTL
---------------

On the RTL that defines the reads past a table's end, sign-off's function
checks (``make ci-function`` on the working build, commit 02aedcf's RTL) kill
27 of 30 mutants and 20 of 20 in control logic, with the same survivors 11, 14
and 26. Branch coverage falls from 99.01% to 97.14%, and line coverage is
99.57%: the new guards' branches for an index past the end are out of reach of
the testbench, as the indexes never pass the end from reset.

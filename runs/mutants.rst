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

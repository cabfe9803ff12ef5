Run rtl_mends: three RTL defects of release 1.2, each shown by a bench test before and after its mend
=====================================================================================================

Three defects of the release 1.2 RTL were mended for release 1.3, and the bench got one test for each. Each test
was run on the RTL of commit 3c30dd3 (release 1.2), where it fails, and on the mended RTL, where it passes. The new
tests share bench runs with older ones, since sign-off allows twelve: ``+test=regs,shared_base_reset``,
``+test=conflict,conflict_fairness`` and ``+test=timeout_shared,init_quarantine``.

``SHARED_BASE_LO`` reset (commit 11cf03c). ``global_reset()`` in the register block had no case for the register,
so it reset to 0 and the default shared window (lines 0 to 1,023) covered host 0's default private window. The
other reset values of the register map agree with the interface document's tables.

Shared-line fairness (commits 3277d9b, 491cf62 and 01dfa0a). The tie between the ports passed in every cycle in which both
looked up one line, also while both only retried on a live entry, and a waiting write had no claim on the line at
its release. A fixed device latency then locked one host's retry rhythm to its own acceptances, and the other host
never got in. Now a waiting host claims the entry, a released claimed entry is held for the claimant, and the tie
passes only when it decided an acceptance (specification, Conflict table). The first version of the mend freed a
held entry in the cycle its claimant's write was accepted into it when the claimant's run fell in that cycle; the
completion of that write then named a free entry, and the table's assertion stopped the bench. Commit 491cf62
mends that. Commit 01dfa0a decides the claim a cycle after the retry, from registered copies, because the first
placement of run ``release5`` started at -86.5 ps with the claim registers behind the 40-bit compare.

Initialization with a fully quarantined port (commit 3277d9b). The run control starts ``COMMAND.init`` only when
both issue arbiters are idle, and an arbiter stayed busy while requests waited in its lane buffers for a tag. Once
every tag of the port was quarantined, only a core reset gave one back. Such requests now count as idle once back
from the golden image, and the initialization drops them and frees their conflict entries.

.. list-table:: Bench results before and after (Verilator, via ``signoff run --only lock,design,bench``)
   :header-rows: 1
   :widths: 18 41 41

   * - Test
     - RTL of 3c30dd3
     - RTL of 01dfa0a
   * - ``shared_base_reset``
     - ``SHARED_BASE_LO reset at 024: read 00000000, expected 00080000``; host 4's first shared write to line
       0x0000000000
     - pass
   * - ``conflict_fairness``
     - 24 errors: host 4 had 0 of 8 writes after 3,001 cycles at latency 5 while host 0 wrote 100; host 1 had 0
       of 8 after 3,201 cycles at latency 4; with all eight hosts, host 7 waited for 64 writes of others
     - pass: in every two-host trial at most one write of the other host per wait, 393 to 577 cycles for host B's
       8 writes; with eight hosts at most 7 (1,857 cycles)
   * - ``init_quarantine``
     - ``COMMAND.init not carried out 3000 cycles after it was written, status 00000060``
     - pass: initialization done 198 cycles after ``COMMAND.init``

The mend of 3277d9b alone stopped ``conflict_fairness`` in its second trial (latency 6) on the completion
assertion, which is how the fault mended by 491cf62 was found. At 491cf62 the full bench passed 15 of 15 items and
coverage 3 of 3, and at 01dfa0a the bench passed again. The mutation check failed at 491cf62: 25 of 30 drawn mutants caught (83.3%, at least 85%
required). Two of the survivors lie in the new claim logic (the owner's port bit as read at a lookup, and the
claimed compare of entry 1), one in control logic (the quarantine condition of the stranded requests), and three
are the survivors known before.

Three bench additions catch them, each shown failing on its mutant (applied by hand to a copy of the RTL, and as
sign-off's own netlist mutant) and passing on the RTL:

* ``conflict_fairness`` with the roles swapped (host 4 writing without end, host 0 joining late), also after four
  shared writes of host 5 have timed out so that port 1 inserts into entry 11: on the mutant of the owner's port
  bit, 28 of the 48 trials fail (``host 0 has 0 of 8 writes completed after 3201 cycles, host 4 wrote 120``).
* ``conflict_finished_owner``: host 1 leaves line B in entry 1 with nobody waiting and finishes, and host 4 must
  then write both lines. On the mutant of entry 1's claimed compare the line stays held for host 1
  (``host 4 has 1 of 8 writes completed after 2001 cycles``).
* ``init_held_credits``: the initialization must wait while requests wait for the controller's credits. On the
  mutant of the quarantine condition it started 6 cycles after ``COMMAND.init`` with requests waiting.

With them, ``signoff run --only lock,design,bench,coverage,mutants`` at d5e8553 (RTL of 01dfa0a) passed: bench 15
of 15, coverage 3 of 3, mutants 27 of 30 over all modules and 20 of 20 in control logic. The three survivors are
those known before (``mhx_issue_arb`` busy mask, bit 27 of an event counter, ``u_golden.init_word[3]``).

Not run here: gate-level simulation of the new RTL, which runs in sign-off of run ``release5``. The reference
model's tests and the Murphi models follow the new rule; their results are in the model README.

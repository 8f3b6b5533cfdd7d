Run v4: a test for mutant 32
============================

Sign-off 1.6d drew a mutant that earlier versions did not: mutant 32, bit 26
of ``u_ring.ring_config`` stuck at 0 (``rtl/saic_ring.sv`` line 62). In the
mutant run of c4 it survived, and mutant 14 (``u_whiten.done`` never reset)
was set aside by the tool's rule for idle RAM pins and redrawn as 32.

Bit 26 is bit 1 of the training sequence code of slot 5. The test set gave
slot 5 TSC 5 (binary 101) in both ``config0`` and ``config1``, so no bench
run could see that bit stuck at 0. ``model/gen_bursts.py`` now gives each slot
of ``config1`` the complement of its TSC (slot 5: TSC 2) and an
``llr_shift`` of 0, 1 or 3, so that, with the directed set, each of the 40
configuration bits of the test data is 0 in one configuration and 1 in
another. Only ``tests/cases/config1.hex`` and ``expected_llr_cfg1.hex``
changed. The specification's *Test vectors* table gives the new values.

- ``signoff run --only bench`` on the RTL as it stands: PASS, 16 of 16 items.
- The same with mutant 32 applied by hand in a copy
  (``ring_config <= chain[39:0] & ~(40'd1 << 26);``): FAIL, ``test=stalls,seed=1``
  at beat 0 of file burst 13 (slot 5), llr_data 28cd8b where e8813b was
  expected. With the first version of the data (slot 5 at ``llr_shift`` 2) the
  same run failed on the same beat (558ad5 for cd1276).
- ``signoff run --only bench,coverage,mutants`` with the first version: PASS;
  99.401% of lines and 98.635% of branches; 28 of 30 caught, mutant 32 caught
  by ``test=stalls,seed=1``, mutant 14 set aside.
- The same with the final data: PASS; coverage unchanged; 27 of 30 caught,
  survivors 14, 30 and 31; 19 of 20 in control, survivor 90.

Whether mutant 14 is set aside and redrawn depends on the tool's own analysis
of idle RAM pins, which came out differently in the last two runs on the
same RTL; the tool warns that this analysis may not finish on a large design.
When 14 stays, it is a survivor of the top-level bench as before, and it
fails the whitening unit bench of ``make ci`` (run v3). When it is set aside,
mutant 32 takes its place and the bench now catches it.

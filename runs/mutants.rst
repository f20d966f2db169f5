=====================================
Mutants on the first passing bench
=====================================

The first sign-off run of the mutants check (``signoff run signoff/dolina_rfl.toml --only
mutants,coverage -j 4``, RTL of commit 4dae947) caught 25 of 30 mutants drawn over all modules,
one short of the bar of 26, and passed the control-logic draw. Coverage passed with it.

Survivors and the tests that followed:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the bench missed
     - Test added
   * - ``rfl_regs.sv:173``, bit 5 of a lane's offset-error count stuck
     - no lane saw 32 offset errors
     - over 32 one-row groups ending in an offset error on every lane (errors run)
   * - ``rfl_regs.sv:96``, a counter's address decode
     - counters were cleared together
     - every counter cleared alone, all twelve read back after each write (errors run)
   * - ``rfl_reset_sync.sv:21``, the test-mode reset bypass
     - test_mode was held low
     - reset pins in test mode act at the ports at once, and without it never before a clock
       edge (reset runs)
   * - ``rfl_walker.sv:545``, bit 10 of the row count ignored
     - no group of 1024 rows
     - one 1024-row group on every lane (window run)
   * - ``rfl_sensor_if.sv:46``, reset value of the reference-domain toggle
     - no check can see it at the ports
     - none; see below

After the new tests the same check caught 29 of 30. The remaining survivor flips the toggle's
reset value, which only mirrors the toggle sequence. The ring side then sees its changes at the
same moments, and the only difference is at the first reference reset from an all-zero start,
while the ring domain is itself held in reset. It stays listed.

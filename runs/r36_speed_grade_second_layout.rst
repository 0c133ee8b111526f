r36: the speed grade with a 0.30 ns macro lead
==============================================

Run r36 built the speed grade again with the leads of trial C of run r34 (macro
0.30 ns, code 0.20 ns) at 8 threads, and judged it with the sign-off's power
and slack groups and the layout tool's estimates on the sign-off's typical
parasitics::

   SRAM_CLOCK_LEAD=-0.30 make BLOCK=messina_pac_f166 BUILD=build/f166_c2 finish THREADS=8
   signoff run signoff/messina_pac_f166.toml -D build=build/f166_c2 --only power,slack --out build/f166_c2/signoff-check
   make BLOCK=messina_pac_f166 BUILD=build/f166_c2 power-estimate glitch-estimate STAGE=final SPEF=...

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (0.45 ns)
     - r36 (0.30 ns)
   * - Sign-off power
     - 58.12 mW
     - 56.54 mW
   * - Glitch increment (estimate with glitches less without)
     - 7.87 mW
     - 7.98 mW
   * - Power with glitches (goal 65.35 mW)
     - 65.99 mW
     - 64.52 mW
   * - Setup at slow, worst path
     - +0.239 ns, code bus
     - +0.149 ns, code bus
   * - Read data at slow
     - +0.386 ns
     - +0.228 ns
   * - Hold at fast
     - +0.124 ns
     - +0.119 ns

The flow's default became 0.30 ns, and the layout it builds at 8 threads has the
same final DEF as r36 (``794b971fee4ceb1c...``). The run also saw the pending
rows of the bench, coverage, mutants and gate-level simulation held open by the
sign-off. The other groups were left to the candidate run.

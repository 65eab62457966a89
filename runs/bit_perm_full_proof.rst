Bit permutation proof over every N1
===================================

At four lanes the RTL missed the pass limit on passes whose parts lie just over a power of two at N other than 4096: N = 3096, N1 = 2064 at multiplier 21 reached its first m_metric_tvalid 903 cycles after status_busy rose, against 900. The proof then ran every N1 only at N = 4096, and its NumPy model gave exactly the RTL's 903 cycles for that pass once it was run. The full sweep needs about 32.5 million passes at each lane count, about seven core-hours at LANES 2 in NumPy, so the cycle model was ported to C++ (model/bit_perm_sweep.cpp) and is held to the NumPy model by a cross-check in ``make model-check``.

Run
---

``make bit-perm-proof-full NUM_CORES=4`` with the engine of commit 52f04ba, unchanged since the run, and its driver before the trial options and message texts of that commit, beside two layout runs (load 10 to 20). Each lane count ran every N from 64 to 4096 at N1 = 0 (20,165 passes) and every N with every N1 from 32 to N - 32 (32,538,244 passes), for multipliers 13 and 21 with and without decision reads::

   LANES 2 through the engine: 10 candidates a cycle, position queue 32, metric queues 7 + 2, index queues 7 + 2
     every N and N1: 32538244 passes
       metric queue peak 4 (depth 7, 9 entries), most stall cycles 0 (N 64 N1 32 multiplier 13 without reads)
       index queue peak 8 (depth 7, 9 entries), most stall cycles 2 (N 1280 N1 640 multiplier 21 with decision reads)
       longest pass 2077 cycles (N 4095 N1 1035 multiplier 13 without reads, limit 2174), least margin 95 (N 2074 N1 1025 multiplier 21 without reads)
     0 failing passes, run time 1789 s

   LANES 4 through the engine: 20 candidates a cycle, position queue 64, metric queues 12 + 2, index queues 16 + 3
     every N and N1: 32538244 passes
       metric queue peak 14 (depth 12, 14 entries), most stall cycles 68 (N 3347 N1 1353 multiplier 21 with decision reads)
       index queue peak 19 (depth 16, 19 entries), most stall cycles 341 (N 3371 N1 1323 multiplier 13 with decision reads)
       longest pass 1157 cycles (N 4067 N1 2072 multiplier 21 with decision reads, limit 1143), least margin -14 (N 4043 N1 2049 multiplier 21 with decision reads)
     1514 failing passes, run time 1050 s
   MISS LANES 4, every N and N1: 1514 passes over the pass limit, first N 3076 N1 2051 multiplier 21 with decision reads

LANES 3 passed with a least margin of 76 cycles (N 2598, N1 2080, multiplier 21) in 1,229 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - Failing passes
     - Least margin (cycles)
     - Largest metric and index queue counts (entries)
   * - 2
     - 0
     - 95
     - 4 (9), 8 (9)
   * - 3
     - 0
     - 76
     - 9 (9), 10 (10)
   * - 4
     - 1,514, all over the pass limit, by 1 to 14 cycles
     - -14
     - 14 (14), 19 (19)

The four-lane misses lie at 258 values of N from 3,076 to 4,093, 1,512 of them at multiplier 21, 1,371 with decision reads. A trial with 256-entry queues (``--queue-depth 256 --frame-lengths 4065``) still misses on three passes at N = 4065, by up to 5 cycles, so deeper queues do not mend four lanes: eight metrics a cycle fill the eight banks' single write ports exactly, and where a part lies just over a power of two a bank's backlog comes late in the pass. The specification therefore allows LANES 2 alone, where the queues stay nearly empty and every pass keeps at least 95 cycles.

The engine's cross-check passed at every lane count (4,236 passes each, all 23 figures equal), and failed as it must with ``--perturb-engine``. The bad designs were rejected by the engine: index queues one entry short at LANES 3 (68 of 400 passes) and 4 (34), and part B without its carry at LANES 2 (291 of 400).

Not done
--------

- The engine is compared with the NumPy model on the cross-check's sample only, and with the RTL only through that model (model/compare_rtl.py runs the NumPy model).
- No RTL run covers the four-lane misses other than the part_lengths run of ``make lanes-bench-bad``.

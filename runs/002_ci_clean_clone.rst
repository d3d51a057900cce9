=============================
002 CI from a clean clone
=============================

``.ci/run`` ran on a fresh clone of commit 94329a7 with ``THREADS=6`` and an
empty ``HOME``. The first attempt stopped in the engine unit test, whose
script did not create its build folder:

.. code-block:: text

   tests/unit/engine/run.sh: 9: cannot create .../build/unit_engine/verilator.log: Directory nonexistent

The script now creates it. The second attempt passed in 21.6 minutes: 14
model tests, the three unit tests, ``signoff --only
lock,design,bench,coverage,mutants`` (all PASS), the flow to placement with
its checks, and the early sign-off (lock, placement, sdc, constrained and
exceptions PASS).

This run also carried the new scan-port budgets of the func SDC and another
thread count, so its placement differs from run 001:

.. code-block:: text

   group          wns (ps)     tns (ps)  endpoints  hold (ps)
   clk_core                         0.0          0      -1.08
   clk_fab                          0.0          0      -9.20
   worst slack max 25.88
     RVT         48183   62.2%
     LVT         29297   37.8%

============= ========= =========
Figure        Run 001   Run 002
============= ========= =========
clk_core WNS  +83.0 ps  +25.9 ps
threads       8         6
cells         76,270    76,497
LVT share     31.5%     37.8%
============= ========= =========

Both are inside the 5% target (-59 ps). The spread between the two shows how
little margin placement keeps at this size, and CI's own run at eight threads
gives the figure that lands.

.. ===========================================================================
.. model.rst
.. Code seed, boundary stalls and vector sets
.. ===========================================================================

=========================================
gldpc_decoder Reference Model Run Record
=========================================

1 Code package
==============

``rtl/gldpc_code_pkg.sv`` holds seed 2 of the construction in
``model/gldpc_code.py``. It was written by::

    python3 model/generate_schedule.py

The generator starts at seed 1 and keeps searching while a seed passes every
rule of the Design Specification, section 2.3, but leaves boundary stalls.
Seed 1 passed with one stall and seed 2 with none::

    seed 1 passes with 1 stalls, above the target
    seed 2, lanes 4: boundary stalls [0, 0, 0, 0, 0, 0, 0, 0, 0], worst iteration 9216 slots (0.00% over 9216)

Each seed places the columns in their membership patterns at random, draws
4-cycle-free shifts column by column, and then anneals shifts and block
orders (one million moves) against the conflict count. The four-cycle,
membership, parity and stall rules are checked again on the result.

The boundary stall counts of seed 2 are given in the next table.

===========  ==========================  =================
Boundary     Into layer                  Stalls ``B[L]``
===========  ==========================  =================
8 to 0       0                           0
0 to 1       1                           0
1 to 2       2                           0
2 to 3       3                           0
3 to 4       4                           0
4 to 5       5                           0
5 to 6       6                           0
6 to 7       7                           0
7 to 8       8                           0
===========  ==========================  =================

The worst modelled iteration is 9,216 slots, 0.00% over 9,216. Every
``BOUNDARY_CONFLICT`` word is zero, so the stall path of the scheduler is not
exercised by the vectors of this package.

2 Lane count
============

The same stall rule was evaluated with windows of 2 and 8 positions (32 and
8 groups a layer). The package itself and a construction searched for each
lane count are compared in the next table.

=====  ============  ================================================  =======  =========  ===========
Lanes  Matrix        Stalls per boundary, into layers 0 to 8          Sum      Worst      Over slots
=====  ============  ================================================  =======  =========  ===========
2      package       0 0 0 0 0 0 0 0 0                                 0        18,432     0.00%
2      own search    1 0 0 0 0 0 0 0 0                                 1        18,433     0.01%
4      package       0 0 0 0 0 0 0 0 0                                 0        9,216      0.00%
8      package       41 34 40 37 40 47 40 39 42                        360      4,968      7.81%
8      own search    14 18 17 18 20 14 15 13 19                        148      4,756      3.21%
=====  ============  ================================================  =======  =========  ===========

The package rows come from::

    python3 model/generate_schedule.py --evaluate --lanes 2
    python3 model/generate_schedule.py --evaluate --lanes 8

and the searched rows (best of seeds 1 to 5) from::

    python3 model/generate_schedule.py --lanes 2 --report --attempts 5
    python3 model/generate_schedule.py --lanes 8 --report --attempts 5

A window of 2 lies inside the window of 4 at both ends of a boundary, so the
4-lane package is also free of stalls with 2 lanes. With 8 lanes both windows
are single words only for shifts of 0 or 8 modulo 16, which the 4-cycle rule
cannot give to every block, so about 150 stalls remain. That is 3.2% of an
8-lane iteration, inside the 4.5% rule, and an iteration-time ratio of
4,756 x 8 / 36,864 = 1.032 against the goal of 1.06. The 8-lane package as it
stands would be rejected.

3 Vector sets
=============

The vectors in ``tests/cases`` were written by::

    python3 model/make_vectors.py --seed 7

Tables 1 to 30 come from the flash model (cell noise 0.30 to 0.48, read
offset 0.15 to 0.45, read-flip probability 0.002). Table 0 is the plain
setting (noise 0.40, offset 0.30) with entries 15, 12, 7, -12, 4, -7, -4, -15.
Table 31 is written for the Chase set, so that row 0 of layer 1 sees +15 on
60 slots and +1, -2, +3, -4 on slots 5, 9, 17 and 33.

The outcome of each codeword is given in the next table. The column "starts"
tells for each iteration after the first whether it met the flush pass (f)
or followed the 88-cycle gap (g).

========  =====  ====  =====  ==========  =========  =======  ======
Set       Limit  Tag   Table  Iterations  Converged  Cycles   Starts
========  =====  ====  =====  ==========  =========  =======  ======
single    20     0x5A  0      2           1          18,432   f
workload  20     0x11  8      3           1          27,648   ff
workload  20     0x22  14     4           1          36,864   fff
workload  20     0x33  3      2           1          18,432   f
workload  20     0x44  20     4           1          36,864   fff
workload  20     0x55  0      3           1          27,648   ff
limit     3      0xA1  28     3           0          27,648   ff
limit     3      0xA2  0      2           1          18,432   f
chase     20     0xC5  31     2           1          18,432   f
noisy     20     0xC1  19     4           1          36,864   fff
noisy     20     0xC2  23     5           1          46,080   ffff
noisy     20     0xC3  17     4           1          36,864   fff
resume    4      0xE1  0      4           0          37,040   fgg
resume    4      0xE2  5      2           1          18,432   f
========  =====  ====  =====  ==========  =========  =======  ======

No codeword of the flash model ended an iteration as a candidate that did not
converge, neither in 160 decodes near the decoding threshold nor in about
4,600 decodes with weak bits placed on the last rows of layer 8. The
``resume`` set was therefore added for the 88-cycle gap. Its first word is a near-codeword that fails
rows 60 and 61 of layer 8 alone, with one weak wrong bit. The first iteration
corrects that bit and meets the flush pass, and every later iteration is a
candidate that does not converge. That word is not a codeword of the code.

4 Checks
========

``python3 -m pytest -q tests/model`` passes 41 tests in about 12 s. Every
test was seen to fail once against a deliberately broken copy of the model,
the package or a vector file.

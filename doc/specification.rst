.. ===========================================================================
.. specification.rst
.. gldpc_decoder datasheet and design specification
.. ===========================================================================

=====================================
gldpc_decoder Design Specification
=====================================

1 Overview
==========

``gldpc_decoder`` is a layered soft-decision decoder for a quasi-cyclic
generalized LDPC code of 9,216 bits. It is one flat block on ASAP7, clocked at
1.2 GHz at the slow corner (SS, 0.63 V, 100 C). Soft reads of a codeword
stream in from the channel sequencer, a loader turns them into 5-bit channel
LLRs, and four check lanes update 8-bit posteriors layer by layer until every
check is satisfied or the iteration limit is reached. Hard decisions and two
status beats then stream out. A register port on its own clock sets the
iteration limit and writes the LLR tables.

The controller uses four decoders for eight flash channels. They run only
when hard-decision decoding fails, so a decoder is idle with its clock running
most of the time, and the idle power counts in the drive's budget.

The ports, registers and frame formats are given in the Interface
Specification. This document gives the code, the arithmetic, the schedule,
the memories, the clocks and resets, the floorplan and the budgets.

2 Code
======

2.1 Structure
-------------

The parity-check matrix has 9 layers and 144 block columns of 64 x 64
circulant permutations. Bit ``i`` of the codeword is position ``i mod 64`` of
block column ``i div 64``.

Every block column is used in exactly 4 layers. The columns fall into nine
membership patterns ``{p, p+2, p+4, p+6} mod 9`` (``p`` = 0 to 8) of 16
columns each, 8 even and 8 odd. A layer ``L`` then holds the columns of the
patterns ``L``, ``L-2``, ``L-4`` and ``L-6`` (mod 9): 64 blocks, 32 on even and
32 on odd columns. Cyclically consecutive layers, 8 and 0 included, share no
column.

Layers 1 and 5 are extended Hamming (64,57) layers. The other seven are
single-parity layers.

Each block ``(L, c)`` has a shift ``s`` from 0 to 63. Row ``r`` (0 to 63) of
layer ``L`` joins position ``(r + s) mod 64`` of column ``c``.

2.2 Block order
---------------

Each layer processes its 64 blocks in a fixed order. The place of a block in
that order is its slot (0 to 63). The column in slot ``j`` is even for even
``j`` and odd for odd ``j``, so every layer starts on an even column and
alternates parity.

The slot of a block is also the Hamming position of its edge. For a Hamming
check with hard decisions ``b[j]`` on its 64 edges, the syndrome is the XOR of
the slot numbers ``j`` with ``b[j] = 1``, and the overall parity is the XOR of
all ``b[j]``. Slot 0 therefore enters only the overall parity. A Hamming check
is satisfied when syndrome and overall parity are both zero. A single-parity
check is satisfied when the XOR of its 64 hard decisions is zero.

2.3 Construction
----------------

The pattern of each column, the shifts and each layer's block order are made
by a seeded construction in the reference model, and written into the RTL
package ``gldpc_code_pkg`` by a committed generator. A seed is rejected if

* the matrix has a 4-cycle, that is two rows of two layers that share two
  bits,
* a column breaks the membership rule, or a pattern does not hold 8 even and
  8 odd columns,
* a layer's slot 0 holds an odd column, or slot parity does not alternate,
* the worst modelled iteration (section 4.6) exceeds 9,216 slots by more than
  4.5%.

Shifts are chosen so that the two windows that meet in each slot of a layer
boundary are single words in opposite banks wherever the 4-cycle rule allows
(section 5.3).

2.4 Code tables
---------------

The block column and the shift of every slot of every layer are given in the
next table, as column/shift. These tables define the code. They are built
from seed 2 and meet every rule of sections 2.1 to 2.3. No boundary slot
conflicts by the rule of sections 4.2 and 5.3, so ``B[L]`` (section 4.5) is 0
at every boundary.

.. Generated table, do not edit. Made from rtl/gldpc_code_pkg.sv by
..   python3 model/document_code.py

====  =======  =======  =======  =======  =======  =======  =======  =======  =======
Slot  Layer 0  Layer 1  Layer 2  Layer 3  Layer 4  Layer 5  Layer 6  Layer 7  Layer 8
====  =======  =======  =======  =======  =======  =======  =======  =======  =======
0     116/43   6/16     124/59   12/4     30/24    62/38    112/25   134/41   136/20
1     105/10   1/16     23/21    125/40   25/60    111/9    51/28    123/6    89/60
2     74/11    20/16    84/25    136/36   80/28    12/32    82/32    100/10   94/20
3     59/52    77/0     113/41   101/25   35/42    131/53   13/36    37/53    35/9
4     10/6     12/54    128/9    92/60    112/4    90/57    72/38    118/16   130/54
5     131/44   33/16    49/60    33/6     29/52    117/38   1/55     71/40    53/27
6     102/56   34/41    40/52    78/10    18/23    2/36     28/48    114/28   110/10
7     47/32    133/8    31/55    69/6     19/58    139/9    115/52   91/11    115/57
8     0/10     136/60   18/10    14/59    36/6     42/22    126/32   128/43   82/21
9     109/41   69/28    71/40    17/22    129/40   143/16   11/24    33/38    45/21
10    44/53    62/41    116/22   134/38   94/21    120/0    84/44    12/20    70/42
11    21/21    99/6     85/27    143/0    39/44    3/21     59/12    101/27   25/41
12    2/38     4/23     106/40   90/59    0/12     40/22    130/8    50/48    30/22
13    61/57    43/12    91/48    95/28    65/42    109/28   41/37    81/21    79/37
14    128/6    92/23    132/41   64/56    102/0    114/9    18/20    24/36    88/55
15    65/12    117/48   47/20    99/41    49/55    9/10     49/26    17/4     11/53
16    16/5     88/56    38/32    68/40    126/23   16/7     34/20    86/7     54/58
17    15/55    83/42    103/21   97/7     7/21     95/43    25/23    107/36   125/48
18    118/25   14/37    126/16   56/16    74/48    122/55   38/36    80/21    68/38
19    143/38   125/48   135/28   67/7     61/58    97/42    35/60    131/12   75/58
20    50/12    76/55    82/12    108/54   86/36    92/55    30/44    142/16   104/25
21    97/54    35/5     41/54    81/40    71/27    37/42    129/48   143/58   135/9
22    124/26   108/39   102/16   98/55    82/41    14/58    108/8    138/24   72/36
23    63/28    53/6     51/52    119/41   113/53   87/10    21/16    103/52   23/41
24    80/11    42/59    80/4     42/48    104/54   20/32    68/32    98/9     20/24
25    17/22    13/0     59/11    55/26    11/12    119/55   135/10   15/55    69/9
26    98/12    114/58   74/6     46/55    140/5    106/56   44/8     66/48    34/54
27    19/27    67/6     61/22    57/32    51/9     47/23    31/5     99/53    93/44
28    120/16   104/55   72/5     100/26   76/6     58/26    94/4     2/53     4/12
29    113/54   139/43   131/56   115/8    85/26    17/44    23/27    111/0    67/43
30    18/58    22/5     2/60     20/0     132/43   6/20     76/4     122/53   112/9
31    55/38    79/27    45/37    89/48    23/55    5/41     7/59     137/4    7/54
32    134/16   24/20    118/43   114/56   96/43    78/54    136/44   32/25    56/8
33    9/7      5/28     109/4    43/48    91/53    83/43    19/16    39/48    43/59
34    96/21    46/5     26/55    130/44   44/59    60/6     4/54     58/39    78/48
35    27/0     7/0      39/6     117/54   103/40   69/56    93/40    3/23     41/0
36    132/11   28/21    66/40    54/21    138/36   64/52    96/44    6/16     14/55
37    49/55    57/8     141/54   83/42    141/57   77/8     121/24   27/7     85/16
38    40/41    54/55    0/36     34/26    84/0     52/6     104/23   10/44    46/56
39    101/57   119/0    87/9     53/23    13/10    33/59    53/4     105/23   121/43
40    106/44   130/48   120/55   52/40    70/54    98/42    46/59    52/10    28/56
41    31/58    75/38    21/56    79/6     73/22    43/7     75/27    5/10     141/48
42    90/53    142/36   110/60   122/43   116/53   22/36    0/16     74/25    36/12
43    103/36   121/20   137/44   133/28   123/37   81/59    141/38   77/28    127/32
44    100/25   30/37    112/48   16/53    124/5    24/20    116/12   40/58    92/11
45    39/53    25/40    107/24   37/0     21/6     63/22    73/36    109/20   1/11
46    66/59    94/8     50/60    10/4     72/21    118/36   36/52    62/32    140/12
47    87/59    29/6     129/48   111/27   31/38    57/53    67/6     95/52    13/11
48    8/4      68/59    48/32    60/37    28/59    48/9     140/55   120/12   76/53
49    3/25     115/0    19/5     3/24     1/7      55/57    79/36    47/55    117/44
50    86/60    56/11    44/27    62/32    26/43    66/20    56/37    8/28     42/4
51    71/39    93/58    11/6     127/27   121/0    105/9    127/58   87/39    57/23
52    138/55   70/4     58/60    24/39    88/23    32/32    124/44   102/21   84/37
53    95/53    81/8     63/48    5/53     137/38   15/56    133/42   139/55   83/36
54    126/59   52/7     36/20    22/36    38/58    142/41   88/48    60/60    22/38
55    137/42   111/23   9/5      139/26   135/37   27/56    113/0    55/40    133/25
56    32/22    64/43    96/53    32/40    8/55     134/40   26/48    90/20    26/9
57    129/58   73/8     105/25   93/38    45/28    89/10    85/25    63/32    29/36
58    60/32    122/44   8/54     6/11     110/57   10/41    132/20   106/37   64/27
59    123/16   127/52   27/4     15/27    41/8     125/25   29/44    9/28     51/37
60    58/53    140/44   138/28   142/38   50/21    100/5    70/48    48/60    38/36
61    91/56    37/36    65/25    77/38    59/22    101/32   45/44    65/24    119/36
62    48/55    78/7     86/21    4/32     128/9    54/48    110/59   16/32    108/41
63    107/42   89/55    123/44   75/59    107/4    99/16    61/58    97/8     73/24
====  =======  =======  =======  =======  =======  =======  =======  =======  =======

.. End of generated table

3 Arithmetic
============

3.1 Number formats
------------------

The number formats are given in the next table. All values are two's
complement.

=========================  =======  ===================================
Quantity                   Width    Range
=========================  =======  ===================================
Channel LLR                5 bits   -15 to +15
Posterior                  8 bits   -127 to +127, saturating
Variable-to-check value    8 bits   -127 to +127, saturating
Check-to-variable value    5 bits   -15 to +15
=========================  =======  ===================================

A positive LLR means bit 0. The hard decision of a value ``x`` is 1 when
``x < 0`` and 0 otherwise, so zero counts as bit 0. ``sat8(x)`` clips to -127
to +127 and ``sat5(x)`` clips to -15 to +15. An LLR table entry of -16
(``5'b10000``) is used as -15.

3.2 Layered update
------------------

The decoder keeps a posterior ``P[i]`` for each bit and a check value
``C[L][r][j]`` for each edge (layer ``L``, row ``r``, slot ``j``). Before the
first iteration ``P[i]`` is the channel LLR of bit ``i`` and every ``C`` reads
as 0. One iteration processes layers 0 to 8 in order. For each row ``r`` of
layer ``L``, with ``i[j]`` the bit on slot ``j``:

1. ``v[j] = sat8(P[i[j]] - C[L][r][j])`` for ``j`` = 0 to 63.
2. New check values ``n[j]`` from ``v`` by the check's rule (3.3 or 3.4).
3. ``P[i[j]] = sat8(v[j] + n[j])`` and ``C[L][r][j] = n[j]``.

Rows of one layer share no bit, so the order of rows within a layer does not
change the result. Each row is judged (satisfied or not) on the hard
decisions of ``P[i[j]]`` as read in step 1.

3.3 Single-parity check
-----------------------

Offset min-sum with offset 1. Let ``m1`` be the smallest ``|v[j]|``, ``k`` the
lowest slot that holds it, and ``m2`` the smallest ``|v[j]|`` over ``j != k``.
Let ``S`` be the XOR of the hard decisions of all ``v[j]``. Then

* magnitude ``a = min(15, max(0, m1 - 1))`` for ``j != k``, and
  ``b = min(15, max(0, m2 - 1))`` for ``j = k``,
* ``n[j]`` has that magnitude, and is negative when ``S`` XOR the hard
  decision of ``v[j]`` is 1.

The check state of a single-parity row is ``a``, ``b``, ``k``, the 64 hard
decisions of ``v`` and ``S``. The old value of slot ``j`` is rebuilt from
these.

3.4 Hamming check (max-log Chase)
---------------------------------

Let ``h[j]`` be the hard decision and ``w[j] = |v[j]|`` the reliability of
slot ``j``.

1. The four least reliable slots ``q0`` to ``q3`` are the first four in the
   order of increasing ``(w[j], j)``.
2. Test pattern ``t`` (0 to 15) flips ``q_b`` for each set bit ``b`` of
   ``t``. Its syndrome is ``y_t`` = the syndrome of ``h`` XOR ``q_b`` for each
   set bit ``b``.
3. If ``y_t != 0`` the candidate also flips slot ``y_t`` (which unflips it if
   it was a test position). ``E_t`` is the set of slots where candidate ``t``
   differs from ``h``.
4. The candidate is valid when its overall parity is 0, that is when the
   parity of ``h``, the number of set bits of ``t`` and ``[y_t != 0]`` add up
   to an even number.
5. Its metric ``M_t`` is the sum of ``w[j]`` over ``E_t``.
6. The best candidate ``d`` is the valid one with the smallest metric, the
   lowest ``t`` on a tie. At least one candidate is always valid, because
   patterns ``t`` and ``t XOR 1`` cannot both fail when ``q1`` to ``q3`` are
   distinct.
7. For slot ``j`` let ``D[j]`` = ``h[j]`` XOR ``[j in E_d]`` be the best
   candidate's bit. The competitor of ``j`` is the valid candidate with the
   smallest metric among those whose bit at ``j`` differs from ``D[j]``
   (``j`` in ``E_t`` XOR ``E_d``).
8. With a competitor, ``g = M_comp - M_d`` and the soft output is ``g`` for
   ``D[j] = 0`` or ``-g`` for ``D[j] = 1``. The extrinsic is
   ``e = soft - v[j]``, and ``n[j] = sat5(trunc(3e / 4))``, truncated toward
   zero.
9. Without a competitor the gap is unbounded and ``n[j]`` is +15 for
   ``D[j] = 0`` or -15 for ``D[j] = 1``.

Only the 4 test slots and the 16 syndrome slots can lie in any ``E_t``, so at
least 44 of the 64 outputs of every Hamming check take rule 9.

The check state of a Hamming row is its 64 values ``n[j]``.

4 Schedule and termination
==========================

4.1 Groups and slots
--------------------

The four lanes work in lockstep on rows ``4g`` to ``4g+3`` of a layer (group
``g``, 0 to 15); lane ``l`` takes row ``4g+l``. In each slot the router gives
each lane one edge, the posterior at position ``(4g + l + s) mod 64`` of the
slot's column. A layer takes 16 groups of 64 slots, and an iteration 9,216
slots.

A group's four positions in one block form a window of 4 adjacent positions
(mod 64). A group ``g >= 1`` reads the words that hold its own window and the
window of group ``g-1`` (8 adjacent positions, one or two words), and merges
the new posteriors of group ``g-1`` into them before they are written back.
Group 0 reads the words of its own window alone. After group 15 the layer has
a flush pass of 64 slots that reads the words of group 15's window and writes
them back with group 15's new posteriors merged in.

4.2 Layer boundaries
--------------------

The flush pass of a layer runs in the same slots as group 0 of the next
layer, slot for slot. Both reads of a slot fall on one bank pair (section
5.3), and they conflict when they use a common bank. A conflicting slot takes
two cycles, and every other slot one. Conflicts are the only stalls. They
depend on the schedule alone and are listed per boundary in
``gldpc_code_pkg``.

The boundary into layer 0 from layer 8 of the previous iteration follows the
same rule, except where section 4.4 runs the flush pass alone.

4.3 Satisfied checks and sign changes
-------------------------------------

A row is judged on the posterior hard decisions that its group reads.
Merging a new posterior into a word is a sign change when its hard decision
differs from the hard decision of the value that was read.

Iteration ``k`` is a candidate when every row of layers 0 to 7 and of groups
0 to 14 of layer 8 was satisfied, and no merge of the new posteriors of those
layers and of groups 0 to 13 of layer 8 was a sign change. These are known
before the last slot of layer 8, independently of pipeline depths.

Iteration ``k`` converged when every row of all nine layers was satisfied and
no merge of iteration ``k``, the last flush pass included, was a sign change.
Then every check holds on the posteriors that are left in memory, because no
bit changed its sign after it was judged.

4.4 Termination
---------------

The iteration limit ``N`` (1 to 63) is captured when a decode starts. After
the last slot of layer 8 of iteration ``k``:

* if ``k = N``, the flush pass runs alone and the decode ends,
* else if ``k`` is a candidate, the flush pass runs alone. If ``k``
  converged the decode ends. Otherwise 88 cycles pass without a slot, and
  iteration ``k+1`` starts in the 89th cycle after the last slot of
  iteration ``k``,
* else iteration ``k+1`` starts in the next cycle, its first group meeting
  the flush pass as in section 4.2.

The status reports ``k`` iterations, and the converged flag of iteration
``k``.

4.5 Decode cycle count
----------------------

The decode cycle count is the number of core_clk cycles from the first slot
of iteration 1 to the last slot of the last iteration, both included. It
includes the conflict cycles and the 88-cycle gaps, and excludes the final
flush pass (the write-back tail). It does not depend on the input or output
streams. With ``B[L]`` the conflicting slots at the boundary into layer ``L``
and ``K`` iterations:

* each iteration contributes 9,216 slots and ``B[1]`` to ``B[8]``,
* each iteration ``k >= 2`` contributes ``B[0]`` when it met the flush pass,
  or 88 when it followed a candidate that did not converge.

4.6 Iteration figure
--------------------

The iteration cycles of a decode is its cycle count divided by its iteration
count, rounded up. The worst modelled iteration is ``9,216 + B[0] + ... +
B[8]``. The specification's goal holds the largest iteration cycles of the
workload times the lane count over 36,864 to at most 1.06.

5 Memories
==========

5.1 Macros
----------

The block holds eight macros of the kit: seven ``fakeram_256x128`` and one
``fakeram_32x46``. Each is single port, with 218 ps from clock to output and
full-word writes without a mask. Read data is defined only in the cycle after
a cycle with ``ce_in``, so every read is captured in a register in that cycle
and never used later. Each wrapper gates its macro's clock with the access
enable of the cycle, so a macro is clocked only when it is accessed.

=====================  ============  ==========================================
Instance               Macro         Contents
=====================  ============  ==========================================
``u_post_bank_0..3``   256 x 128     posteriors, raw soft reads
``u_state_bank_0..2``  256 x 128     compressed check state
``u_llr_table``        32 x 46       32 LLR tables with a Hamming check
=====================  ============  ==========================================

5.2 Posterior banks
-------------------

A word holds 16 posteriors, position ``p`` in bits ``8p+7 : 8p``. Block
column ``c`` has four words, word ``k`` holding positions ``16k`` to
``16k+15``. Word ``k`` of column ``c`` lies in bank ``2(c mod 2) + (k mod 2)``
at address ``2(c div 2) + (k div 2)``, so the posteriors fill addresses 0 to
143 of every bank. Any 8 adjacent positions lie in at most two words, in the
two banks of one pair (banks 0 and 1 for even columns, 2 and 3 for odd).

The raw soft reads of the next codeword lie at addresses 144 to 197. Raw word
``x`` (0 to 215) holds bits ``128w`` to ``128w+127`` of read ``r`` (bit
``128w + b`` in bit ``b``), with ``x = 3w + r``, and lies in bank ``x mod 4``
at address ``144 + (x div 4)``. The three reads of a column pair are then in
three different banks.

5.3 Bank use during a decode
----------------------------

In every slot the reads use the pair of the slot's column parity and the
writes use the other pair, because the delay from a read to its write is an
odd number of slots (section 6.3) and the column parity alternates. Within a
layer, reads and writes never meet on a bank.

In a boundary slot both reads fall on the pair of the slot's parity. They
conflict unless each is a single word and the two words lie in opposite
banks. The construction chooses shifts to avoid this.

Raw words are written into banks that the decode leaves free in a cycle, so
they never stall the decoder (section 6.2).

5.4 Check-state banks
---------------------

The three check-state banks hold exactly 768 words. Word ``u`` lies in bank
``u mod 3`` at address ``u div 3``.

* Single-parity row ``r`` of the ``m``-th single-parity layer (``m`` = 0 to 6
  for layers 0, 2, 3, 4, 6, 7, 8) is word ``64m + r``, 448 words in all. Its
  bits are ``a`` in 4:0, ``b`` in 9:5, ``k`` in 15:10, ``S`` in 16, and the
  hard decision of slot ``j`` in bit ``17 + j``. Bits 127:81 are zero.
* Group ``g`` of the ``h``-th Hamming layer (``h`` = 0 for layer 1, 1 for
  layer 5) holds its four rows' 256 values in words ``448 + 160h + 10g`` to
  ``+9``, edge-major: the value of slot ``j``, lane ``l`` starts at bit
  ``20j + 5l`` of the group's 1,280 bits, which run through the ten words in
  order, bit 0 of the first word first.

In the first iteration of a codeword every old check value reads as 0
whatever the banks hold.

5.5 LLR table
-------------

Table ``t`` (0 to 31) lies at address ``t``. Bits 39:0 hold eight 5-bit LLRs,
entry ``e`` in bits ``5e+4 : 5e``; entry ``e`` is the LLR of a bit whose three
reads form ``e = {read 2, read 1, read 0}``. Bits 45:40 hold a Hamming check
``c0`` to ``c5``. The 46 bits are numbered 1 to 46 as a Hamming codeword, with
the check bits at positions 1, 2, 4, 8, 16 and 32 and the data bits 0 to 39 in
the other positions in increasing order. ``c_i`` is the XOR of the data bits
whose position has bit ``i`` set. On every read the syndrome names one
position, and a data bit there is inverted, so one bit error in a word is
corrected.

6 Data path and units
=====================

6.1 Units
---------

Each unit is one module file. SRAMs, clock gates and synchronizers sit
behind wrappers.

=================  ==========================================================
Unit               Function
=================  ==========================================================
``soft_input``     header and read beats into 128-bit raw words, a small
                   buffer, writes into free bank cycles, table snapshot
``loader``         reads raw words, maps each 3-bit read pattern through the
                   snapshot table, writes initial posteriors
``llr_table``      wrapper of the 32 x 46 SRAM with its check bits
``scheduler``      decode phases, layer, group and slot counters, schedule
                   ROM, stall decision, termination, decode count
``router``         bank ports, window cut, delay line, merge and sign compare
``check_lane``     v2c subtraction, register file, min-sum tracker, Chase
                   evaluator, check values and new posteriors (four copies)
``lane_regfile``   64 entries x 8 bits, one write port, five 64-way read
                   ports
``check_state``    reads old and writes new check values in the three
                   check-state banks
``corr_output``    reads hard decisions after a decode and streams the frame
``reg_block``      cfg_clk registers and the register port
``cdc_handshake``  request/acknowledge crossings between cfg_clk and core_clk
``core_regs``      core-side registers, counters and table access
``clock_reset``    reset synchronizers, root clock gates, test-mode controls
=================  ==========================================================

6.2 Phases
----------

A codeword passes through four phases: input, load, decode and output. Input
overlaps the other three. The scheduler starts a load when a complete
codeword waits in the raw area, the previous output frame has been sent and
the core settings are valid. The decode follows the load, and the output
follows the decode. The raw area is free for the next header once the loader
has read it.

A load takes 221 core_clk cycles from its start to the start of the decode,
about one raw word a cycle. Beat 0 of the output frame is offered 100 cycles
after the last slot of the decode. These cycles hold the final flush pass of
64 slots, a wait of 24 cycles, the drain of the lanes and the output
registers, and do not vary (run latency-1).

The soft input packs four beats into a raw word and holds up to four words.
Each cycle the router grants a raw write to the word's bank when the decode,
loader and output leave that bank free, and ``soft_ready`` falls when the
buffer is full. When the header is accepted, the soft input copies the
selected LLR table into a register, so a codeword is loaded with the table as
it stood when its header was accepted.

6.3 Decode pipeline
-------------------

In each slot the router reads the words of the group's windows, cuts the
four posteriors for the lanes, and holds the words in a delay line. After
``D`` slots the lanes' new posteriors of the previous group are merged in and
the words are written back. ``D`` is odd. A stall freezes every pipeline
flop for one cycle and is known two slots ahead from the schedule tables; the
stall decision reaches the flops through a registered fan-out tree.

A lane keeps a row's 64 inputs in a register file of 64 entries. The fifth
read port reads entry ``j`` for the previous row's output in the same cycle
in which the next row writes it, so one word serves both rows. The Chase
evaluator can still need entries 1 and 2 of a row after the next row has
written them, so those two are copied when the row ends. A lane's output for slot ``j``
of a row appears exactly 74 cycles (without stalls) after its input for slot
``j``. After the last input of a Hamming row the Chase evaluator reads the 16
candidate magnitudes over four cycles on four read ports; each read takes one
cycle from the registered address to the metric adder's input register. The
fifth port reads each input again to form its output. From a row's last input
to its first posterior write takes at most 15 cycles without conflicts.

6.4 Clock gating
----------------

Clock gates near the root, one for each lane, one for router and delay line,
and one each for loader, check-state interface and output, are enabled by
the scheduler a cycle ahead, by the domain's reset and by ``test_mode``. With
each SRAM clocked only when accessed, an idle decoder clocks only the input
path, scheduler, register block and crossings.

Below the root gates, each half-stage of the router's delay line and each
wide register of the check-state interface has a clock gate of its own,
enabled from a register, in place of a load-enable multiplexer on every
flop. The SRAM wrappers gate their request, macro and read registers in the
same way.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The clocks are given in the next table.

==========  =============  ============  ===================================
Clock       Mode func      Mode shift    Setup / hold uncertainty
==========  =============  ============  ===================================
core_clk    0.833 ns       10 ns         25 ps / 8 ps
cfg_clk     4.0 ns, async  10 ns         120 ps / 8 ps
==========  =============  ============  ===================================

Either clock may run at any frequency up to its rated one, as long as
cfg_clk is slower than core_clk. The reset lengths of section 7.3 count
cycles of each clock.

In ``func`` the constraints hold ``scan_enable`` and ``test_mode`` at 0. In
``shift`` both are 1, and nine chains (eight on core_clk, one on cfg_clk)
shift at 100 MHz. Flops have synchronous resets or none, since the kit's scan
flops have no asynchronous reset.

7.2 Resets
----------

Both clocks run during reset. Each reset pin is sampled by a two-flop
synchronizer in its own domain, so the synchronized reset is asserted and
released on clock edges and never reaches a register or SRAM pin between
edges. In ``test_mode`` the synchronizer is bypassed and the pin drives the
synchronized reset. While asserted it forces every root clock gate of its
domain on, so gated units see reset edges. It clears the SRAM enables; SRAM
address and data registers have no reset.

The cfg side sees a core reset through a two-flop synchronizer. The core side
sees a cfg reset only as a request that falls.

===============  ==========================================================
Reset            Effect
===============  ==========================================================
``core_rst_n``   clears the data path, drops the codeword in flight (input,
                 load, decode or output), holds ``soft_ready`` and
                 ``corr_valid`` low, clears the counters and marks the core
                 settings invalid. Registers, LLR tables and the cfg side are
                 kept.
``cfg_rst_n``    returns the registers to their defaults and ends a register
                 access in flight without ``reg_ack``. A request still high
                 when the reset ends is then carried out as a new access. A
                 decode in flight finishes with the limit it captured.
===============  ==========================================================

7.3 Reset length
----------------

Each reset must be held low for at least 24 core_clk cycles and at least 5
cfg_clk cycles (20 ns with the functional clocks). The core side needs 2
cycles of synchronizer, 1 cycle for the root gates to open and 1 more for
every register to take the reset. The other domain needs 2 of its cycles to
see the reset and 2 more to return its half of the crossing to idle, so the
core reset must last 4 cfg_clk cycles plus one cycle of sampling margin, and
the cfg reset 24 core_clk cycles to cover the core half of the crossing with
margin.

7.4 Settings crossing
---------------------

The iteration limit crosses from the cfg side into a core-side register
through the request/acknowledge handshake. The cfg side sends it after every
write of the limit register, when the cfg reset ends, and when it sees a core
reset end. The core starts no decode while its copy is invalid (after a core
reset, until the first transfer). A decode captures the limit when it starts,
and compares the iteration count against it with greater-or-equal.

A crossing returns to idle on either reset without a false transfer. The cfg
half raises a request only while the acknowledge it sees is low, and the
core half acts once on each rising request. A register access that needs the
core waits, without ``reg_ack``, while the core is in reset, and is then
carried out.

8 Floorplan and power
=====================

8.1 Size
--------

The core is sized at the first synthesis to 53% utilization (standard cells
and macros over the core) at 1.5:1, width to height. The plan estimate is
about 8,000 um2 of cells and 9,899 um2 of macros, about 225 x 150 um. The
synthesized design of run place-3 has about 10,800 um2 of cells, which gives a
core of 243.2 x 162.0 um.

The decoder has four lanes. The size rule of the plan (the lane count that
comes nearest 52,000 placed cells) would choose two, at about 76,000 cells,
but two lanes halve the throughput that the requirements state for four (9,216
cycles an iteration) and still leave the block 46% over the estimate, because
the logic outside the lanes is about three times its estimate. The four-lane
block has about 87,000 placed cells in run place-3, within the ceiling of
twice the estimate.

8.2 Macro row
-------------

The 84 um macros cannot stand on both the north and the south edge of a
150 um core, so all eight stand in one row along the south edge, in
data-flow order from west to east.

==========================  ================================================
Macro                       Place
==========================  ================================================
LLR table                   south-west corner, pins toward the loader
Posterior banks 0, 1        first facing pair
Posterior banks 2, 3        second facing pair
Check-state banks 0, 1      third facing pair
Check-state bank 2          east end, pins toward the check-state interface
==========================  ================================================

Each pair faces across a 20 um channel, pin edges inward (MY and R0), so its
address, write-data and read-data registers and their hold buffers sit
between them. Each channel is a placement region for its pair's interface
cells alone. The soft input and loader sit at the west end, the router above
the posterior pairs, the lanes in the band above the row, the check-state
interface above its banks and the output stage at the east edge. The register
block lies at the north edge.

8.3 Pins
--------

Soft reads enter on the west edge, corrected data leaves on the east edge,
and the register port is on the north edge. Clocks, resets, scan and test
pins enter the south edge through the gaps of the macro row and at its east
end.

8.4 Power grid
--------------

Signals use M1 to M7. The grid uses M1 and M2 rails, straps on M5 and M6,
narrow M7 straps under the M9 pins that join M6 to M8, and a mesh on M8 and
M9, whose M9 straps are the block's supply pins. Each macro's M4 supply pins
are joined by M5 straps. Static IR drop must stay
within 3% on each rail, counting 2.0 mW for each 256 x 128 macro and 0.3 mW
for the 32 x 46 on top of their Liberty power (2.69 pJ a clock edge and
0.13 mW of leakage).

9 Budgets
=========

Timing is closed at SS with maximum RC, 5% OCV and 10% on the typical-only
SRAM views, and hold at FF as well. A SRAM read leaves about 500 ps to its
capture register. Idle standard-cell power must be at most 15% of full load,
at most 35% of cells may be SLVT, and core_clk skew must stay within 80 ps.

10 RTL freeze
=============

The RTL is frozen from the revision that adds this section, and the layout
is built from it. A later RTL change needs a reason from a report, a review
finding or a failing test, and is listed in the next table with that reason.

==========  ================================================================
Change      Reason
==========  ================================================================
none        -
==========  ================================================================

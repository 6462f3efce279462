.. ===========================================================================
.. latency-1.rst
.. Register-port latencies, decode delays and clock ratios
.. ===========================================================================

====================================
gldpc_decoder Latency Run Record
====================================

1 Method
========

Run latency-1 measured the register-port latencies, the load and output
delays, the STATUS and counter timing, the cfg reset cases and the range of
clock ratios on the RTL. ``runs/scripts/latency-1.sh`` patches a copy of the
top-level testbench with ``runs/scripts/latency-1.patch`` and builds it with
Verilator as the bench check does (``runs/scripts/measure_build.sh``, which
run latency-2 shares; the script was run again after the build step moved
there, with the same 127 results)::

    bash runs/scripts/latency-1.sh

The patch adds monitors on the scheduler, output unit, counters and LLR
table arbiter, two tests and a ``+watchdog_ns`` plusarg. Test ``latency``
makes about 9,000 register accesses a seed: idle, during decodes, back to
back, after cfg and core resets, and against header snapshots. Test
``held`` raises a ``TABLE_COMMIT`` and asserts a cfg reset at 40 offsets,
with the request held through the reset or dropped at it. Four seeds of
``latency`` at the rated clocks (core_clk 0.833 ns, cfg_clk 4.0 ns) sampled
the access in up to 258 distinct ps offsets between the two clocks for each
case. Latencies count cfg_clk cycles from the cycle in which ``reg_req``
rises, so a cfg-side register answers in cycle 1. The run took 6 min 22 s
with four simulations at a time.

2 Register port
===============

The latencies at the rated clocks are given in the next table (four seeds).

===========================================  ==========  ===========  =========
Case                                         STATUS,     Table        Samples
                                             DECODED,    registers
                                             FAILED,
                                             LIMIT
===========================================  ==========  ===========  =========
Idle crossing                                5 to 6      6 to 7       2,800
Back to back after a core-side access        5 to 6      6 to 7       7,180
Table access meeting one header snapshot     -           6 to 7       1,180
First sampled on the first edge out of a     13 to 14    14 to 15     1,041
cfg reset
The same, meeting a header snapshot          -           15 to 16     1,200
Raised in the cycle after ``cfg_rst_n``      14 to 15    15 to 16     595
rises
The same, meeting a header snapshot          -           16 to 17     1,200
Raised in the cycle after ``core_rst_n``     12 to 14    13 to 15     414
rises
===========================================  ==========  ===========  =========

The flop count agrees. A transfer passes two synchronizer flops,
``core_valid``, ``access_done`` and the acknowledge on the core side, five
core_clk edges in all, or ten for a table access through the arbiter and
the SRAM read. Two synchronizer flops, ``cfg_done`` and ``ack_q`` follow on
the cfg side. A back-to-back access costs nothing extra, because the
crossing is idle again by the edge that first samples the next access.
After a cfg reset the acknowledge synchronizer starts at 1, and ``LIMIT``
goes first.

A header snapshot has priority at the table, and each header delays a table
access by one core_clk cycle. A run of 64 header beats held a
``TABLE_READ_LOW`` to 19 or 20 cycles (``figures.txt``, four seeds)::

    header run of 64 beats: READ_LOW                           min   19 max   20 n     12

3 Load, decode end and output
=============================

All 464 loads of the run took 221 core_clk cycles from ``load_start`` to
``decode_start``, and all 426 frames offered beat 0 exactly 100 cycles after
the last slot of the decode, at every clock ratio::

    core: load_start -> decode_start                   min 221 max 221 n 464
    decode: last slot -> FLUSH                         min 1 max 1 n 426
    decode: FLUSH -> GAP                               min 64 max 64 n 426
    decode: GAP -> DRAIN                               min 24 max 24 n 426
    decode: DRAIN -> decode_finished                   min 8 max 8 n 426
    decode: decode_finished -> out_start               min 1 max 1 n 426
    decode: out_start -> beat0 offered                 min 2 max 2 n 426

STATUS bit 0 falls in the ``out_start`` cycle and bit 2 rises one cycle
later, so STATUS shows neither for one core_clk cycle. Bit 2 falls one cycle
after the last beat is taken. DECODED and FAILED count in the cycle in which
beat 0 is first offered, up to 22 cycles before it was taken under
``corr_ready`` held low.

4 Table commit against a cfg reset
==================================

No step of test ``held`` left the old word. Its outcomes are given in the
next table.

=======================  =====  ========  ====================================
Request at the reset     Steps  reg_ack   Table word
=======================  =====  ========  ====================================
dropped, reset first     30     none      whole new word, one SRAM write
held, reset first        30     one       whole new word, then a second write
                                          of entries 6 and 7 over ``TABLE_LOW``
                                          = 0
either, ack first        20     one       whole new word
=======================  =====  ========  ====================================

5 Clock ratios
==============

Every test of the testbench ran at each core_clk period with cfg_clk at
4.0 ns. The results are given in the next table.

===============  ========  =======  =============================
core_clk (ns)    Ratio     Passed   Failure
===============  ========  =======  =============================
2.6667           1.5       12/12
2.0              2         12/12
1.3333           3         12/12
0.833            4.8       12/12
0.5              8         12/12
0.3333           12        12/12
4.0              1         10/12    watchdog (workload,
                                    backpressure)
8.0              0.5       5/12     watchdog (6 tests), reset_min
4.0, watchdog    1         12/12
20 ms
8.0, watchdog    0.5       11/12    reset_min
20 ms
===============  ========  =======  =============================

The watchdog of 600 us is too short for the longer tests at a slow core
clock. The reset_min failure is the testbench's fixed 30 ns allowance for
an acknowledge that meets a core reset::

    ERROR 195171.300 ns, core cycle 24396: access to 0c acknowledged during core reset

At 8.0 ns the synchronized core reset arrives up to 24 ns after the pin, and
the core half acknowledged in the same edge. Nothing in the crossing depends
on the ratio, since each word is sampled only after its synchronized
qualifier.

6 Not checked
=============

The phase coverage of section 1 is sampled, not exhaustive. At exactly the
rated ratio the phases of the ``LIMIT`` transfer and of the access after it
are linked. By the flop count a ratio near it allows one cycle more in the
cfg reset rows of section 2 (15 and 16 cycles from the first edge out of
reset), which no run sampled. The bound of 17 cycles that the Interface
Specification, section 3.1, took from this run included that cycle. Run
latency-2 (``runs/latency-2.rst``) measured the latency after either reset
and replaced it. No bound holds against a
run of header beats. The testbench's watchdog and reset allowance do not
scale with the core_clk period, and were left as they are.

.. ===========================================================================
.. interface.rst
.. gldpc_decoder ports, registers and frame formats
.. ===========================================================================

=====================================
gldpc_decoder Interface Specification
=====================================

1 Ports
=======

All ports are listed in the next table. Stream ports and ``reg_`` ports are
sampled and driven on the rising edge of their clock.

================  =====  =====  ==========  ====================================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  ====================================
``core_clk``      in     1                  decoder clock, 1.2 GHz
``core_rst_n``    in     1      async       core reset, active low
``cfg_clk``       in     1                  register port clock, 250 MHz
``cfg_rst_n``     in     1      async       register reset, active low
``soft_valid``    in     1      core_clk    soft beat valid
``soft_ready``    out    1      core_clk    soft beat accepted
``soft_first``    in     1      core_clk    beat is a codeword header
``soft_data``     in     32     core_clk    header or read bits
``corr_valid``    out    1      core_clk    output beat valid
``corr_ready``    in     1      core_clk    output beat accepted
``corr_first``    out    1      core_clk    first status beat of a frame
``corr_last``     out    1      core_clk    last beat of a frame
``corr_data``     out    32     core_clk    status or hard decisions
``reg_req``       in     1      cfg_clk     register request
``reg_write``     in     1      cfg_clk     1 for a write, 0 for a read
``reg_addr``      in     8      cfg_clk     register address
``reg_wdata``     in     32     cfg_clk     write data
``reg_ack``       out    1      cfg_clk     access done, one cycle
``reg_rdata``     out    32     cfg_clk     read data, valid with ``reg_ack``
``scan_enable``   in     1                  scan shift enable, 0 in use
``test_mode``     in     1                  test mode, 0 in use
``scan_in``       in     9                  scan chain inputs
``scan_out``      out    9                  scan chain outputs
================  =====  =====  ==========  ====================================

``scan_enable`` and ``test_mode`` must be 0 in functional use. The scan
chains are stitched after synthesis; until then ``scan_out`` is driven low.

2 Streams
=========

2.1 Handshake
-------------

Both streams transfer a beat in each cycle in which valid and ready are both
high. Once valid is high it stays high, with the beat unchanged, until the
beat is taken. Ready may rise and fall in any cycle. The block drives
``soft_ready`` and ``corr_valid`` low while the core is in reset.

2.2 Input frame
---------------

A codeword enters as one header beat with ``soft_first`` high and 864 read
beats with ``soft_first`` low. The read beats carry the three reads of the
page as three planes of 288 beats, read 0 first. Beat ``n`` of a plane
carries bits ``32n`` to ``32n+31`` of the codeword, bit ``32n + b`` in
``soft_data[b]``. The header fields are given in the next table.

==============  ==========================================================
Bits            Field
==============  ==========================================================
7:0             tag, returned in the first status beat
12:8            LLR table (0 to 31)
31:13           reserved, ignored
==============  ==========================================================

A beat with ``soft_first`` high always starts a new frame; a frame that was
still open is dropped, and its beats are never decoded. A beat with
``soft_first`` low that arrives while no frame is open is taken and
discarded. This is the case after a core reset, when the input discards beats
until the next header.

The block accepts a header only when the raw area is free, that is when the
loader has read the previous codeword. A codeword can therefore stream in
while the one before it decodes, but not while two are waiting.

2.3 Output frame
----------------

A result leaves as two status beats and 288 beats of hard decisions, 290
beats in all. ``corr_first`` is high on the first status beat alone and
``corr_last`` on the last beat alone.

======  =================================================================
Beat    Contents
======  =================================================================
0       bits 7:0 tag, bits 13:8 iterations used (1 to 63), bit 16
        converged, other bits 0
1       decode cycle count (32 bits)
2+n     hard decisions of bits ``32n`` to ``32n+31``, bit ``32n + b`` in
        ``corr_data[b]``
======  =================================================================

The converged flag and the decode cycle count are defined in the Design
Specification, sections 4.3 to 4.5. Results leave in the order in which the
headers were accepted.

3 Register port
===============

3.1 Handshake
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them unchanged until ``reg_ack``. The block raises
``reg_ack`` for one cycle when the access is done, with ``reg_rdata`` valid in
that cycle for a read. The access takes place once, in that cycle. The
requester drops ``reg_req`` in the next cycle or, for a back-to-back access,
keeps it high with the next access's fields. Registers on the cfg side
answer in the cycle after ``reg_req`` rises at the earliest. A write of
``LIMIT`` is acknowledged once the core has its copy, so it takes the
handshake latency and waits while the core is in reset.

Accesses that need the core side take the handshake latency. At the rated
clocks they are acknowledged 5 or 6 cfg_clk cycles after ``reg_req`` rises,
and table accesses 6 or 7, back-to-back accesses included (run latency-1).
After either reset the cfg side first sends ``LIMIT`` to the core, after any
access that waited through a core reset, so an access that waited through a
core reset or was raised within 16 cfg_clk cycles of a reset's end is
acknowledged up to 24 cycles after that end (run latency-2). Each further
header that the soft input accepts during a table access delays it by one
core_clk cycle. Such accesses wait while the core is in reset, and
complete after it ends. Reads of unmapped addresses return 0, and writes to
them or to read-only registers are acknowledged and ignored. A read of
``TABLE_COMMIT`` returns 0.

3.2 Register map
----------------

The registers are listed in the next table. Registers marked cfg are reset
by ``cfg_rst_n``; those marked core are read from the core side and reset by
``core_rst_n``.

=======  ===================  ======  ======  ================================
Address  Name                 Access  Side    Reset
=======  ===================  ======  ======  ================================
0x00     ``ID``               RO      cfg     0x4C44_0104
0x01     ``LIMIT``            RW      cfg     20
0x02     ``STATUS``           RO      core    0
0x03     ``DECODED``          RO      core    0
0x04     ``FAILED``           RO      core    0
0x08     ``TABLE_LOW``        RW      cfg     0
0x09     ``TABLE_COMMIT``     WO      core    none
0x0A     ``TABLE_INDEX``      RW      cfg     0
0x0C     ``TABLE_READ_LOW``   RO      core    none
0x0D     ``TABLE_READ_HIGH``  RO      core    none
=======  ===================  ======  ======  ================================

The fields are given in the next table.

===================  =======  ==============================================
Register             Bits     Field
===================  =======  ==============================================
``ID``               7:0      lane count (4)
``ID``               15:8     revision (1)
``ID``               31:16    0x4C44
``LIMIT``            5:0      iteration limit; a write of 0 stores 1
``STATUS``           0        decode or load in progress
``STATUS``           1        a complete codeword waits in the raw area
``STATUS``           2        output frame in progress, from one core_clk
                              cycle after bit 0 falls until the last beat is
                              taken
``STATUS``           3        core settings valid
``DECODED``          31:0     output frames started since the core reset
                              (counted when beat 0 is first offered)
``FAILED``           31:0     of those, frames whose converged flag was 0
``TABLE_LOW``        29:0     entries 0 to 5 of a table write, staged
``TABLE_COMMIT``     9:0      entries 6 and 7
``TABLE_COMMIT``     20:16    table to write
``TABLE_COMMIT``     31       invert data bit 0 of the stored word
``TABLE_INDEX``      4:0      table to read back
``TABLE_READ_LOW``   29:0     entries 0 to 5 of table ``TABLE_INDEX``
``TABLE_READ_HIGH``  9:0      entries 6 and 7 of table ``TABLE_INDEX``
``TABLE_READ_HIGH``  16       this read corrected one bit
===================  =======  ==============================================

Entry ``e`` of a table is a 5-bit two's complement LLR in bits ``5e+4 :
5e`` of the 40-bit value formed by ``TABLE_COMMIT[9:0]`` above
``TABLE_LOW[29:0]``. Unlisted bits read 0. Counters wrap at 2^32.

3.3 Table writes
----------------

A table write takes two accesses. ``TABLE_LOW`` only stages entries 0 to 5
on the cfg side. ``TABLE_COMMIT`` then writes all 40 bits and the six check
bits into the table in one SRAM write, and is acknowledged after that write.
A codeword therefore never sees half of a table write. Bit 31 of
``TABLE_COMMIT`` stores the word with data bit 0 inverted and the check bits
of the true value, to test the correction. The LLR tables are not reset;
after power-up every table that will be used must be written.

4 Where requests meet
=====================

The outcome where two requests can meet on one address or resource is given
in the next table.

==========================================  ==================================
Requests                                    Outcome
==========================================  ==================================
Table commit and a header that selects      The codeword uses the table as it
that table                                  stood when its header was
                                            accepted. A commit acknowledged
                                            before the header is accepted is
                                            seen, one requested after it is
                                            not, and for one in flight the
                                            order is free; either way the
                                            codeword sees the whole old or
                                            the whole new table.
Table commit while the loader loads a       No effect on that codeword; the
codeword                                    loader uses the copy taken at the
                                            header.
Table read-back and table commit            The read returns the whole old or
                                            whole new word.
Read of ``TABLE_READ_LOW`` and              Two separate reads; a commit
``TABLE_READ_HIGH`` around a commit         between them makes them belong to
                                            different writes.
Counter read while the core updates it      The read returns the value before
                                            or after the update, never a mix.
Write of ``LIMIT`` during a decode          The decode keeps the limit that it
                                            captured; the next decode uses
                                            the new one.
cfg reset during a decode                   The decode finishes with its
                                            captured limit; the core copy
                                            returns to 20 when the cfg side
                                            sends it after the reset.
Core reset with ``LIMIT`` at another        The cfg side sends ``LIMIT`` again
value than 20                               after the reset, and no decode
                                            starts before it arrives.
Soft input and loader on the raw area       Never at once: a header waits
                                            until the loader has read the
                                            previous codeword.
Soft input and decode on a bank             Raw words wait for free bank
                                            cycles; the decode never waits.
``corr_ready`` held low                     The output frame waits. The
                                            decoder finishes the decode in
                                            flight and holds its result; the
                                            next codeword streams into the
                                            raw area and waits there, then
                                            ``soft_ready`` stays low.
Register access needing the core during a   The access waits without
core reset                                  ``reg_ack`` and completes after
                                            the reset.
Table commit in flight and a cfg reset      The table keeps its whole old
                                            word or takes the whole new one.
                                            A request still high when the
                                            reset ends is then carried out as
                                            a new access, with ``TABLE_LOW``
                                            at 0 (Design Specification,
                                            section 7.2).
==========================================  ==================================

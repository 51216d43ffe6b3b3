Log commit engine interface
===========================

This page gives what you see at the ports and registers of ``lce``. Record and
transaction formats, the status codes and the outcome of each failure are in
the specification ("Log commit engine specification", sections Records and
transactions, Write responses).

Parameters
----------

==============  =======  ===========================================================
Parameter       Value    Use
==============  =======  ===========================================================
NUM_PARTITIONS  4        Partition rings (1 to 4 accepted; every macro is in only at 4)
SCAN_CHAINS     110      Scan chains, and the width of ``scan_in`` and ``scan_out``
==============  =======  ===========================================================

Ports
-----

All inputs of a clock domain are sampled, and all its outputs change, on the
rising edge of its clock. Every valid/ready pair follows the AXI4 rules: a
transfer happens at an edge where both are high, and a valid once raised stays
high with its data unchanged until the transfer.

Clocks, resets and scan (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ====  ===========  ===============================================
Port         Dir   Width        Function
===========  ====  ===========  ===============================================
core_clk     in    1            851 ps
cfg_clk      in    1            1702 ps, core_clk divided by two, edges aligned
dma_clk      in    1            1000 ps, asynchronous
core_rst_n   in    1            Core reset, active low, asynchronous at the pin
cfg_rst_n    in    1            Register port reset, active low
dma_rst_n    in    1            Pass-through reset, active low
scan_en      in    1            Shift enable, and test enable of clock gates
scan_in      in    SCAN_CHAINS  Chain inputs
scan_out     out   SCAN_CHAINS  Chain outputs
===========  ====  ===========  ===============================================

In functional mode ``scan_en`` must be 0. ``scan_out`` is undefined then.

Ingest, AXI4-Stream slave (west, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ====  =====  ==========================================================
Port         Dir   Width  Function
===========  ====  =====  ==========================================================
ing_tvalid   in    1      Beat valid
ing_tready   out   1      Beat accepted when high with ``ing_tvalid``
ing_tdata    in    512    Beat, byte i in bits 8i+7 to 8i
ing_tlast    in    1      Last beat of a transaction
===========  ====  =====  ==========================================================

``ing_tready`` is low at the core reset edges that the specification's reset
table gives, while no slot is free at a transaction's first beat, for a cycle
at times between two first beats (specification, Transaction slots), and while
the record's partition, descriptor table or scoreboard in-flight buffer is
full. It can be low in any cycle, and it does
not depend on ``ing_tvalid`` or ``ing_tdata`` in the same cycle. With nothing
freed, ingest takes for one partition 67 one-beat records, three beyond its 64
descriptors, or 263 beats of eight-beat records, seven beyond its 256 ring
beats (267 below four partitions, where the staging buffer holds eight),
before ``ing_tready`` stays low.

Beats leave ingest in the order accepted. A beat waits while a record ahead of
it waits for room in its partition, whatever its own partition.

Completion (west, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====  =====  ==========================================================
Port        Dir   Width  Function
==========  ====  =====  ==========================================================
cpl_valid   out   1      A completion is offered
cpl_ready   in    1      The transport takes it
cpl_tag     out   16     Tag of the transaction's first record
cpl_status  out   2      0 committed, 1 aborted at ingest, 2 log write failed,
                         3 marker write failed
==========  ====  =====  ==========================================================

Every transaction whose first beat was accepted gets exactly one completion,
unless a core reset comes first. A committed completion is offered only after
the responses of all its record writes and of its marker have been accepted.

Lookup (north, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =====  ==============================================
Port             Dir   Width  Function
===============  ====  =====  ==============================================
lkp_valid        in    1      Lookup request
lkp_ready        out   1      Lookup accepted when high with ``lkp_valid``
lkp_key          in    64     Key
lkp_rsp_valid    out   1      Answer valid, one cycle
lkp_rsp_blocked  out   1      1 blocked, 0 clear
===============  ====  =====  ==============================================

The answer to a lookup accepted at edge n is valid at edge n + 3. Answers come
in request order, one for each accepted lookup, and cannot be stalled. A
core reset loses no answer, because ``lkp_ready`` is low from the edge after
the reset reaches the block until the edge after the core logic leaves it
(specification, reset table).
``lkp_ready`` is low at the core reset edges that the specification's reset
table gives, and for single cycles in which a waiting insert or release takes
the bank. It is never low for two cycles in a row outside those edges. A lookup answers blocked:

* from edge m + 4, where m is the edge at which the last beat of a record with
  a good CRC and the same key was accepted, until that record is installed,
  skipped or its tag is released;
* while the overflow count is not zero;
* in the recovery state (from core reset, a failed marker or home write, or a
  failed second CRC check, until the recovery-done command).

Once every record of its key is installed or skipped and none of the above
holds, a lookup answers clear from the edge given in the specification
(section Lookup timing at the ports), which is later while many releases of
its bank wait. A lookup
accepted in the four cycles after the record's last beat may answer either way.
A key whose tag stays held after a failure answers blocked until the next core
reset.

Log and home, AXI4 write masters (east, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two masters have the same ports, with prefixes ``log_`` and ``home_``.

=========  ====  =====  ======================================================
Port       Dir   Width  Function
=========  ====  =====  ======================================================
awvalid    out   1      Write address valid
awready    in    1      Write address accepted
awid       out   7      Log: ``{0, slot}`` for a record, ``{1, slot}`` for a
                        marker. Home: the partition number.
awaddr     out   48     Byte address, 64-byte aligned
awlen      out   8      Beats minus one: 0 to 3 on the log master, 0 to 7 on
                        the home master
wvalid     out   1      Write data valid
wready     in    1      Write data accepted
wdata      out   512    Write data
wlast      out   1      Last beat of the burst
bvalid     in    1      Write response valid
bready     out   1      High except at the core reset edges of the specification's reset table
bid        in    7      Response ID
bresp      in    2      OKAY 0, EXOKAY 1, SLVERR 2, DECERR 3
=========  ====  =====  ======================================================

WSTRB, AWSIZE and AWBURST are left out, which AXI4 takes as all bytes, the bus
width (64 bytes) and INCR. No burst crosses a 4 KB boundary. W beats follow
the order of their AWs and are never interleaved. AW can lead its W beats by
any number of cycles, and W never leads its AW by more than the slave allows
under AXI4. Responses with different IDs can return in any order. As AXI4 requires, the
slave returns one response for each write whose AW it has accepted and no
other; the engine does not guard against a response with no write
outstanding.

Log writes go to the addresses in the specification's section Log and marker
layout. Home writes carry a record's beats from its home address.

Registers, AXI4-Lite slave (south, cfg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  ==========================================
Port           Dir   Width  Function
=============  ====  =====  ==========================================
csr_awvalid    in    1      Write address valid
csr_awready    out   1      Write address accepted
csr_awaddr     in    12     Byte address
csr_wvalid     in    1      Write data valid
csr_wready     out   1      Write data accepted
csr_wdata      in    32     Write data
csr_wstrb      in    4      Byte enables
csr_bvalid     out   1      Write response valid
csr_bready     in    1      Write response accepted
csr_bresp      out   2      OKAY, or DECERR at an unmapped address
csr_arvalid    in    1      Read address valid
csr_arready    out   1      Read address accepted
csr_araddr     in    12     Byte address
csr_rvalid     out   1      Read data valid
csr_rready     in    1      Read data accepted
csr_rdata      out   32     Read data
csr_rresp      out   2      OKAY, or DECERR at an unmapped address
=============  ====  =====  ==========================================

The slave handles one access at a time. It takes a write when ``csr_awvalid``
and ``csr_wvalid`` are both high, raising ``csr_awready`` and ``csr_wready``
together for one cycle. When a read and a write wait at the same edge, the
write goes first, unless ``csr_arready`` is already high, which takes the read.
A read that follows a write's response returns the written value. During a
reset the slave accepts no access (AW, W or AR) at the edges that the
specification's reset table gives, though the response of an access accepted
before can still be taken there (in a cfg reset at F + 3 at the latest), and a
write that it has accepted takes effect.

Pass-through (west in, east out, dma_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ====  =====  =============================================================
Port    Dir   Width  Function
======  ====  =====  =============================================================
pt_in   in    576    Packet buffer receive bus, west
pt_out  out   576    To host DMA, east. The value at ``pt_in`` at dma_clk edge k
                     appears at ``pt_out`` after edge k + 1, exactly two cycles.
======  ====  =====  =============================================================

Registers
---------

Addresses are byte offsets. Every register is 32 bits. Bytes whose ``csr_wstrb``
bit is 0 keep their value. Reserved bits read 0 and ignore writes.

=======  ===============  ======  ==========  ============================================================
Offset   Name             Access  Reset       Contents
=======  ===============  ======  ==========  ============================================================
0x000    ID               RO      0x4C434501  Block identifier and version
0x004    CONTROL          WO/RW   0           Bit 0 RECOVERY_DONE: write 1 to leave the recovery state,
                                              reads 0. Bit 8 INJECT_APPLY_CRC: write 1 to arm, reads 1
                                              while armed, clears when the next record's second CRC
                                              check uses it. Writing 0 has no effect.
0x008    STATUS           RO      0x00000001  Bit 0 RECOVERY: every lookup answers blocked. Bit 1
                                              OVERFLOW: overflow count not zero. Bits 14:8 OPEN: slots
                                              in use (0 to 64). The specification gives the edges at
                                              which RECOVERY and OPEN change
                                              (sections Write responses, Transaction
                                              slots).
0x00C    ERROR            RW1C    0           Bit 0 INGEST_CRC, bit 1 INGEST_FORMAT, bit 2 LOG_WRITE,
                                              bit 3 MARKER_WRITE, bit 4 HOME_WRITE, bit 5 APPLY_CRC.
                                              Write 1 to clear a bit. A record that fails its CRC sets
                                              INGEST_CRC, any other failed ingest check sets
                                              INGEST_FORMAT, and a record cut short by ``ing_tlast``
                                              fails both.
0x010    LOG_BASE_LO      RW      0           Bits 31:12 of the log base. Bits 11:0 read 0.
0x014    LOG_BASE_HI      RW      0           Bits 15:0 are bits 47:32 of the log base
0x018    MARKER_BASE_LO   RW      0           Bits 31:12 of the marker base. Bits 11:0 read 0.
0x01C    MARKER_BASE_HI   RW      0           Bits 15:0 are bits 47:32 of the marker base
0x020    COMMITTED        RO      0           Completions accepted with status 0, modulo 2^32
0x024    ABORTED          RO      0           Completions accepted with status 1 to 3, modulo 2^32
0x028    OVERFLOW_COUNT   RO      0           Inserts waiting in the overflow count
0x02C    INGEST_BEATS     RO      0           Ingest beats accepted, modulo 2^32
=======  ===============  ======  ==========  ============================================================

Any other offset answers DECERR, reads 0 and ignores writes. A write to a
read-only register answers OKAY and changes nothing. An error event and a
clearing write of the same ERROR bit at the same edge leave the bit set.

Write the base registers (0x010 to 0x01C) only while STATUS.OPEN reads 0.

Requests that meet
------------------

=================================================================  =========================================================
Requests                                                           Outcome
=================================================================  =========================================================
Lookup and insert of one key at the same edge or up to 3 later     Either answer
Lookup 4 or more cycles after the insert's record ended            Blocked
Lookup and release of one key at the same edge                     Either answer; later lookups answer clear as above
Release and insert on one way in the same cycle                    Cannot happen: a way is chosen from valid bits, which a
                                                                   release clears only after its compare
Release of a key whose insert is still in flight                   The release waits for the insert
Two inserts of one key                                             Two ways (or overflow counts) are held, one release each
Append, flush and apply on one ring                                Each has its own cycle of the three-cycle
                                                                   rotation, append takes unused flush and apply
                                                                   turns, flush takes unused append and apply
                                                                   turns, and apply takes its check engine's spare
                                                                   turn when both leave it unused, as the
                                                                   specification's Ring and schedule section gives
Flush and apply of one record                                      Apply reads a record only after its slot resolves, which
                                                                   needs the record's log response
Two log responses for one slot in one cycle                        Cannot happen: one B channel
Marker response and record response of one slot                    The marker is issued only after every record response
Completion accepted and an install of the same slot                The slot is freed when both have happened, in any order
Write and read of one register                                     The one accepted first takes effect first
CONTROL write and an error event at one edge                       The error sets the recovery state after the command,
                                                                   so the state is left set
ERROR clear and an error event of the same bit at one edge         The bit stays set
INJECT_APPLY_CRC armed while a record's check is running           Applies to the next record to start its check
=================================================================  =========================================================

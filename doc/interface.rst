Arowana-HME interface
=====================

This guide gives everything that is seen at the ports and registers of
``hme``: the ports, the stream formats, the register map, and the outcome
wherever two requests meet on one address or resource. The engine itself is
described in the block plan (Arowana-HME block plan).

Ports
-----

Every output comes from a flop. No path from an input to an output is
combinational.

===================== ===== ========== ======================================
Port                  Dir   Clock      Function
===================== ===== ========== ======================================
``core_clk``          in               core clock, 140 MHz
``core_rst_n``        in    async      core reset, active low
``step_strobe``       in    core_clk   start of a simulation step, one cycle
``volt_valid``        in    core_clk   voltage beat valid
``volt_first``        in    core_clk   first beat of a step
``volt_data[63:0]``   in    core_clk   two winding voltages
``volt_ready``        out   core_clk   voltage beat accepted
``norton_valid``      out   core_clk   Norton beat valid
``norton_first``      out   core_clk   first beat of a step
``norton_data[63:0]`` out   core_clk   conductance and history current
``norton_ready``      in    core_clk   Norton beat accepted
``fab_clk``           in               fabric clock, 70 MHz
``fab_rst_n``         in    async      fabric reset, active low
``ahb_*``             both  fab_clk    32-bit AHB-Lite slave
``test_mode``         in    static     scan test, bypasses reset synchronizers
``scan_en``           in    shift      scan shift enable
``scan_in[7:0]``      in    shift      scan chain inputs
``scan_out[7:0]``     out   shift      scan chain outputs
===================== ===== ========== ======================================

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``,
``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp``.

Streams
-------

Both streams follow the usual valid/ready rule: a beat moves in every cycle in
which valid and ready are both high, and a valid beat is held unchanged until
it moves. Every FP32 value sits with its least significant bit at the lower
bit number.

=========== ================================= ===============================
Stream      Beat ``i`` of a step              Beats a step
=========== ================================= ===============================
Voltage     [31:0] winding 2i, [63:32] 2i+1   4 per active core
Norton      [31:0] G of winding i,            8 per active core
            [63:32] J of winding i
=========== ================================= ===============================

The first beat of every step is marked, by ``volt_first`` on the voltage
stream and by ``norton_first`` on the Norton stream. The solver must send a
step's voltage beats no earlier than that step's strobe. A beat in the same
cycle as an accepted strobe is taken by the intake that the strobe opens, so
beat 0 may arrive together with the strobe.

The engine opens its intake when it accepts a strobe. With no intake open it
keeps ``volt_ready`` high and discards every beat. Once the intake is open,
it discards beats until one with ``volt_first`` set, which is voltage beat 0
of the step. ``volt_first`` on a later beat of the same step is taken as
data. The intake closes once it has taken the step's last beat from its
two-entry buffer, so ``volt_ready`` can stay low for up to 3 cycles after the
port accepts that beat. ``volt_ready`` is low while the core is in reset and
in its release window, and whenever the intake cannot take a beat.

The engine sends a core's eight Norton beats once the sums of its last limb
are written, in winding order. ``norton_valid`` is low while the core is in
reset and in its release window.

Step strobe
-----------

Every cycle in which ``step_strobe`` is high is one strobe. A strobe is
accepted when ``CTRL.ENABLE`` is set and the engine is idle: the previous
step's last limb has retired, its Norton sums are written and its last Norton
beat has been accepted. A strobe while ``CTRL.ENABLE`` is clear is ignored.
Any other strobe is an overrun, including one in the cycle in which the
step's last Norton beat is accepted. An overrun sets ``STATUS.OVERRUN``,
increments ``OVERRUN_COUNT``, and skips the step: nothing is computed for it,
and its voltage beats are discarded. A strobe sampled on the edge that
releases the core logic from reset, or on either of the two edges before it,
is counted as an overrun. One in the next cycle is ignored, because
``CTRL.ENABLE`` is then clear.

Register map
------------

Registers are 32 bits wide and take only word accesses. Addresses are byte
addresses on ``ahb_haddr``. ``ID`` and ``FAB_STATUS`` are in the fabric
domain and answer without wait states. Every other register and every memory
is reached through the bridge into the core domain, with wait states.

======= ============= ====================================================
Address Name          Fields
======= ============= ====================================================
0x0000  ID            read-only ``0x484D4531``
0x0004  FAB_STATUS    [0] CORE_RESET: the core domain is in reset
0x0010  CTRL          [0] ENABLE (reset 0), [6:4] CORES_M1, active cores
                      minus one (reset 7)
0x0014  STATUS        [0] BUSY, set from the accepted strobe until the
                      step's last limb has retired and its Norton sums are
                      written; [1] STREAMING, set from the accepted strobe
                      until the step's last Norton beat is accepted;
                      [2] OVERRUN, sticky, write 1 to clear it and
                      OVERRUN_COUNT; [3] STATE_BANK; [4] NORTON_BANK;
                      every bit resets to 0
0x0018  OVERRUN_COUNT read-only, [15:0], saturating (reset 0)
0x001C  STEP_COUNT    read-only, accepted strobes (reset 0)
0x0020  HALF_DT       FP32 half step for the intake (reset 0)
0x0024  LAST_CYCLES   read-only, for the last finished step the number of
                      ``core_clk`` edges from the edge that samples the
                      accepted strobe to the edge that accepts the step's
                      last Norton beat (reset 0)
======= ============= ====================================================

Writes to read-only registers are ignored and answered OKAY. Bits that the
table does not name (in ``CTRL``, ``STATUS``, ``FAB_STATUS`` and
``OVERRUN_COUNT`` [31:16]) read 0, and writes to them are ignored.
``FAB_STATUS.CORE_RESET`` is the ``core_rst_n`` pin through two ``fab_clk``
flops. Around a core reset alone it reads 1 from the 2nd or 3rd ``fab_clk``
edge after the pin falls until the 2nd or 3rd edge after it rises.

``CTRL`` and ``HALF_DT`` are sampled when a strobe is accepted, so a change
applies from the next accepted strobe. A step expects 4 voltage beats for
each active core of the count that it sampled, and a ``CTRL`` write in flight
at a strobe may be seen by either step, so a solver that sends beats for the
other count leaves the step waiting. Change ``CORES_M1`` only while
``CTRL.ENABLE`` is clear and ``STATUS.BUSY`` and ``STREAMING`` read 0, and
send the new count's beats from the next strobe on.

Memory map
~~~~~~~~~~

A 64-bit memory word ``k`` occupies bytes ``8k`` to ``8k + 7`` of its region,
bits [31:0] at the lower address. Table entries occupy one 32-bit word each.

=============== ================ ==========================================
Region          Memory           Notes
=============== ================ ==========================================
0x1000 - 0x11FF limb state       the bank that the next step reads; while
                                 a step computes, the bank that it reads,
                                 until ``STATUS.STATE_BANK`` flips
0x1200 - 0x13FF winding state    as the limb state
0x1400 - 0x15FF parameters 0
0x1600 - 0x17FF parameters 1
0x1800 - 0x19FF parameters 2
0x1A00 - 0x1BFF coupling 0
0x1C00 - 0x1DFF coupling 1
0x1E00 - 0x1FFF Norton outputs   read-only, bank of the last finished step
0x2000 - 0x23FF exponential      entry i at 0x2000 + 4i
0x2400 - 0x27FF reciprocal seeds entry i at 0x2400 + 4i, bits [15:0];
                                 bits [31:16] read 0, writes to them are
                                 ignored
=============== ================ ==========================================

A step reads and writes only its active limbs and windings, so the two banks
of an inactive limb or winding hold different, older copies. After raising
``CORES_M1``, load the state of the limbs and windings that it activates
before the next strobe.

Responses
~~~~~~~~~

=============================================== ===========================
Transfer                                        Response
=============================================== ===========================
IDLE or BUSY                                    OKAY, no wait states
``ID`` or ``FAB_STATUS``                        OKAY, no wait states
other register or memory, core running          OKAY after wait states
register or memory, core domain in reset        ERROR
unmapped address                                ERROR
``ahb_hsize`` above word                        ERROR
address not aligned to its size                 ERROR
byte or halfword access to a register           ERROR
write to the Norton outputs                     ERROR
=============================================== ===========================

ERROR takes two cycles, as AHB-Lite requires. Byte and halfword writes to a
memory change only their own byte lanes, and a word write to one half of a
64-bit word leaves the other half unchanged.

``ahb_hrdata`` is not defined in the data phase of a write, except for
writes to the two tables. A table is read only for an exponential or divide
in a step and for a host read, never in an idle cycle. A write to a table
answers with the entry that the table's last read returned, which is the
entry of your own last read of that table if no strobe was accepted in
between. Before the first read of a table after power-up, the data answered
is not defined.

Where requests meet
-------------------

================================= ===========================================
Requests                          Outcome
================================= ===========================================
Host read and datapath on one     The datapath goes first. The host read is
macro                             served in the next cycle that leaves the
                                  macro free and returns its contents then.
Host write during a step          Held until the step's last limb has retired
                                  and its Norton sums are written, then
                                  performed. The AHB transfer waits.
Host write and an accepted        A write answered OKAY before the strobe is
strobe                            seen by that step. For a write still in
                                  flight at the strobe the order is free:
                                  it is seen by this step or by the next.
Norton sum write and stream read  The write goes first. The port reads in
on one Norton bank                the next free cycle. No macro ever sees a
                                  read and a write in one cycle.
Strobe and running step           Overrun. The running step is not disturbed.
Core reset during a bridged       A transfer that the core completes before
transfer                          its logic enters reset ends with OKAY, any
                                  other with ERROR. One whose address phase
                                  ends in the last 3 ``fab_clk`` cycles
                                  before ``core_rst_n`` rises may end with
                                  either response. A held write that was not
                                  yet performed is dropped.
Fabric reset during a bridged     The core side abandons a request that it
transfer                          has not yet performed, and completes one
                                  that it has. The core still sees the
                                  request up to the 2nd or 3rd ``core_clk``
                                  edge after ``fab_rst_n`` falls, and the
                                  request's address, data and mask hold
                                  through the reset, so a request that it
                                  performs then is performed as issued,
                                  never in part. The AHB transfer ends with
                                  the reset either way.
Both resets together              Both domains restart. Memory contents are
                                  kept, except a write already in progress.
Access in the release window      Wait states, then carried out once the
of either reset                   logic behind the port leaves reset.
================================= ===========================================

Memories keep their contents through either reset. After a core reset,
``CTRL``, ``HALF_DT``, the counters and both bank selects are at their reset
values, so the host must write ``CTRL`` again before the next step. The next
step and the host then see state bank 0 and Norton bank 0, whichever bank
held the last results.

Resets
------

=============== ============== ================================= ==========
Reset           Assertion      Release                           Minimum
=============== ============== ================================= ==========
``core_rst_n``  synchronous,   synchronous, logic released on    16
                2 to 3 cycles  the 2nd or 3rd ``core_clk`` edge  core_clk
                after the pin  after the pin rises               cycles
``fab_rst_n``   asynchronous   through ``reset_sync``, 2 to 3    4 fab_clk
                               ``fab_clk`` edges                 cycles
=============== ============== ================================= ==========

``core_clk`` must run while ``core_rst_n`` is low. The AHB master must keep
the bus idle while ``fab_rst_n`` is low, as AHB-Lite requires.

After a fabric reset, ``FAB_STATUS.CORE_RESET`` reads 1 until the fabric side
has seen the ``core_rst_n`` pin again, even if the core keeps running. With
``core_rst_n`` high throughout, the bit clears on the 2nd ``fab_clk`` edge
after the edge that releases the fabric logic, which is the 4th or 5th edge
after ``fab_rst_n`` rises. It then reads 0 for as long as ``core_rst_n`` stays
high. A read outside the release window returns the bit as it stood before
the edge that ends its address phase. So you read 1 if your address phase ends
in the release window or on any edge up to and including the clearing edge,
and 0 on every later read.

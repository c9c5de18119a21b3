fsync interface
===============

This is what is seen at the ports and in the registers of fsync. The behaviour
behind it is in the specification.

Ports
-----

==============  ===  =====  ========  ====  =============================================
Port            Dir  Width  Clock     Edge  Meaning
==============  ===  =====  ========  ====  =============================================
clk             in   1                N     core clock, 1.0 GHz
rst_n           in   1      async     N     core reset, active low
in_valid        in   1      clk       W     both lanes hold a symbol
in_i0, in_q0    in   12     clk       W     lane 0 symbol, the earlier one
in_i1, in_q1    in   12     clk       W     lane 1 symbol
out_valid       out  1      clk       E     both lanes hold a symbol
out_i0, out_q0  out  12     clk       E     lane 0 symbol, derotated, zero when not valid
out_i1, out_q1  out  12     clk       E     lane 1 symbol, derotated, zero when not valid
out_frame       out  2      clk       E     bit l: first symbol of a PL frame in lane l
out_pilot       out  2      clk       E     bit l: pilot symbol in lane l
out_modcod      out  6      clk       E     MODCOD of lane 0's frame, b0 in bit 5
out_type        out  2      clk       E     TYPE of lane 0's frame (frame size, pilots)
ctrl_clk        in   1                S     control clock, 400 MHz
ctrl_rst_n      in   1      async     S     control reset, active low
cmd_valid       in   1      ctrl_clk  S     command word offered
cmd_ready       out  1      ctrl_clk  S     command word taken when both are 1
cmd_data        in   32     ctrl_clk  S     command word
cmd_last        in   1      ctrl_clk  S     last word of a command packet
rsp_valid       out  1      ctrl_clk  S     reply word offered
rsp_ready       in   1      ctrl_clk  S     reply word taken when both are 1
rsp_data        out  32     ctrl_clk  S     reply word
rsp_last        out  1      ctrl_clk  S     last word of a reply packet
scan_en         in   1      both      S     scan shift enable
scan_in         in   16     both      S     chain inputs
scan_out        out  16     both      S     chain outputs
==============  ===  =====  ========  ====  =============================================

Samples are two's complement. The latency from ``in_*`` to ``out_*`` is 2,064
clocks for every symbol. There is no backpressure on either symbol stream.

Command and reply packets
-------------------------

A command packet is a header word and, for a write, one data word per register.
``cmd_last`` is set on its last word. Every command gets exactly one reply
packet, in order, with ``rsp_last`` on its last word.

=========  ==========================================================
Bits       Command header
=========  ==========================================================
31:28      operation: 1 read, 2 write
27:24      count of consecutive registers, 1 to 4
23:16      ignored
15:8       first register address
7:0        tag, returned in the reply
=========  ==========================================================

=========  ==========================================================
Bits       Reply header
=========  ==========================================================
31:28      status
27:24      count, as in the command
23:16      zero
15:8       address, as in the command
7:0        tag, as in the command
=========  ==========================================================

A read that succeeds is followed by ``count`` data words. Every other reply is
the header alone.

======  ===========================================================
Status  Meaning
======  ===========================================================
0       done
1       the packet's length disagrees with its header
2       an address in the range is unknown, or read-only on a write
3       unknown operation, or a count of 0 or above 4
4       the core domain was in reset
======  ===========================================================

A packet with status 1, 2 or 3 is dropped whole and nothing is written. Status 1
is given when ``cmd_last`` comes before the last word that the header announces,
or when that word arrives without ``cmd_last``; in the second case the words up
to and including the next ``cmd_last`` are dropped before the reply. Status 3
takes precedence over 1, 1 over 2, and 2 over 4. A write with status 4 writes
nothing. A read with status 4 returns only the header.

The parser takes one command at a time. ``cmd_ready`` is 1 while it receives a
packet and 0 from the packet's last word until its reply has been accepted, so
back-to-back packets are taken in turn. A reply word stays on ``rsp_data`` and
``rsp_last``, with ``rsp_valid`` at 1, until it is taken. A reply held off by
``rsp_ready`` stalls the parser, with ``cmd_ready`` at 0, until it is taken.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read as 0 and are
ignored on a write. All registers live in the core domain.

=======  ============  ====  ===========  ==============================================
Address  Name          Mode  Reset        Content
=======  ============  ====  ===========  ==============================================
0x00     ID            RO    0x46530200   block identity and version
0x01     STATUS        RO    0            [0] locked, [1] prediction held,
                                          [7:4] hits in a row, saturating at 15,
                                          [11:8] misses in a row while locked,
                                          and one more for every 2^16 symbols
                                          after the last header decoded while
                                          locked without a prediction,
                                          cleared when lock drops
0x02     FREQ          RO    0            tracked frequency, 24-bit signed,
                                          sign-extended, 2^24 steps per turn per symbol
0x03     HEADERS       RO    0            [15:0] headers decoded, wrapping
0x04     MISSES        RO    0            [15:0] predicted headers missed, wrapping
0x05     TAG_ERRORS    RO    0            [15:0] frame flags without a descriptor
0x06     EST_ERRORS    RO    0            [15:0] block starts without an estimate
0x08     THRESHOLD     RW    72           [7:0] detection threshold ``T``
0x09     WINDOW        RW    8            [3:0] peak window ``W`` in valid clocks
0x0A     LOCK          RW    0x302        [3:0] lock count, [11:8] unlock count
0x0B     SCRAMBLE_X0   RW    0x00001      [17:0] x-sequence state at the code
0x0C     SCRAMBLE_X1   RW    0x01008      [17:0] x-sequence state 131,072 later
0x40+i   LENGTH[i]     RW    see below    [8:0] slots for b0 i/64, MODCOD (i/2)%32,
                                          frame size i%2, i = 0..127, holding 0
                                          (unloaded) or 11 to 511
=======  ============  ====  ===========  ==============================================

LENGTH[0] to LENGTH[63] reset to the DVB-S2 slot counts of the specification's
flywheel table, and LENGTH[64] to LENGTH[127], the DVB-S2X codes, to 0
(unloaded). LENGTH[0] and LENGTH[1], the dummy frame's entries, must hold 36.
Every other address is unknown.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asserted asynchronously and released through a
two-stage synchronizer in their own clock domain, and a reset of one domain
leaves the other working. Below, ``f`` is the first ``clk`` edge after ``rst_n``
falls and ``e`` the first after it rises, so ``e = f`` when ``rst_n`` pulses low
between two edges. ``r`` is the first ``ctrl_clk`` edge after ``ctrl_rst_n``
rises.

=============================  =====================================================
Ports                          During and after a core reset
=============================  =====================================================
every ``out_*`` port           0 from the fall of ``rst_n``, before clock ``f``
``in_*``                       ignored at clocks ``f`` to ``e + 2``, captured again
                               from clock ``e + 3``
``out_valid``, flags and data  0 up to clock ``e + 2,066``, and the pair captured at
                               clock ``e + 3`` leaves right after clock ``e + 2,067``
``out_modcod``, ``out_type``   0 until the first frame that leaves with a descriptor
registers                      reset values from clock ``f + 1``
=============================  =====================================================

A command whose last word is taken at a ``ctrl_clk`` edge after clock ``f + 1``
and before clock ``e + 3`` gets status 4 and writes nothing. A command whose
last word is taken at an edge after clock ``e + 3`` is carried out. A command
whose last word is taken before clock ``f + 1`` and whose register accesses are
not all carried out before clock ``f`` meets the reset, and its status then
tells whether it was carried out (see Where requests meet). These bounds are
exact in a simulation whose ``ctrl_clk`` edges never coincide with ``clk``
edges. In silicon a synchronizer that resolves late can move either bound by one
``ctrl_clk`` period.

=============================  =====================================================
Ports                          During and after a control reset
=============================  =====================================================
``cmd_ready``, ``rsp_valid``   0 from the fall of ``ctrl_rst_n``
``cmd_ready``                  1 again after edge ``r + 1``, so the first command
                               word can be taken at edge ``r + 2``
=============================  =====================================================

Where requests meet
-------------------

* Two commands to one register: they are carried out in the order received, so
  the later write wins and a read returns the value of the last write before it.
* A write to THRESHOLD, WINDOW, LOCK or a SCRAMBLE register mid-frame: the
  register reads back the new value at once, and the core uses it from the next
  frame flag written, or at once while no prediction is held.
* A write to THRESHOLD, WINDOW, LOCK or a SCRAMBLE register that lands while a
  header found by the correlator is being decoded: it takes effect for that
  frame or for the next one, and either is allowed.
* A write to a LENGTH entry: a decode that ends after the write lands uses the
  new value. The flywheel reads the entry when the decode ends.
* A register access while the core is in reset: status 4, nothing written, with
  the bounds given in Resets. An access whose crossing meets the core reset is
  carried out or refused, depending on where in the crossing the reset lands, and
  the status tells which. Status 0 means that every register of the command was
  written or read, and a write carried out before clock ``f`` is then cleared by
  the reset like any other setting. Status 4 means that nothing written by the
  command remains. A request still up from before the reset is refused, and when
  the reset falls between two registers of one command, the rest of the command
  is refused. The core answers every request, also while ``rst_n`` is held low,
  so an access never hangs.
* A command cut by a control reset: no reply. If its register access had
  already crossed to the core domain, the write takes effect. After the reset the
  parser takes the first word it accepts as the header of a new packet.
* A reply stream held off: the parser waits, and commands wait behind it.
* Counters and STATUS read while they change: the read returns the value at the
  core clock in which the access is carried out.

Integration notes
-----------------

The control network's ends of both streams must be reset with ``ctrl_rst_n``.
The parser starts a new packet with the first word it accepts after a control
reset, so a network end that kept part of an older packet across the reset
would have that part parsed as a new command.

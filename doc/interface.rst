Chiffchaff-ICD interface
========================

This document gives what is seen at the ports and registers of ``icd_top``,
and at the ports of the hardened tile ``icd_tile``, fully enough to verify
from. The algorithm and number formats are in the Chiffchaff-ICD
specification. All cycle counts are rising edges of the named clock.

Ports of icd_top
----------------

=============  ====  =====  ===========================================================
Port           Dir   Width  Description
=============  ====  =====  ===========================================================
clk_core       in    1      Core clock, 900 MHz (1.111 ns)
clk_cfg        in    1      Register clock, 250 MHz, asynchronous to clk_core
rst_core_n     in    1      Core reset, active low, asynchronous at the pin
rst_cfg_n      in    1      Register-port reset, active low, asynchronous at the pin
sr_valid       in    1      Soft-read beat offered
sr_ready       out   1      Soft-read beat accepted when both are high at a clk_core edge
sr_data        in    128    Bits [8t+3:8t] the cell's code and [8t+7:8t+4] the neighbour's code, for tile t
llr_valid      out   1      LLR beat offered
llr_ready      in    1      LLR beat taken when both are high at a clk_core edge
llr_data       out   240    Bits [15t+14:15t] tile t: bit 0's LLR in [15t+4:15t], bit 1's in [15t+9:15t+5], bit 2's in [15t+14:15t+10]
cfg_req        in    1      Register request, four-phase, clk_cfg
cfg_we         in    1      1 for a write, 0 for a read
cfg_addr       in    16     Byte address, bits [1:0] ignored
cfg_wdata      in    32     Write data
cfg_ack        out   1      Access done
cfg_rdata      out   32     Read data, valid while cfg_ack is high
scan_en        in    1      Scan shift enable, 0 in functional mode
scan_in        in    208    Scan chain inputs
scan_out       out   208    Scan chain outputs
=============  ====  =====  ===========================================================

Every output is driven from a flop. sr_ready, llr_valid and cfg_ack are
each a flop ANDed with the last flop of their domain's reset synchroniser,
so that they fall at the stated reset edge. Both valid/ready ports follow the
usual rule: a beat moves at an edge where valid and ready are both high, and
an offered beat (valid high) is held unchanged until it moves.

Soft reads and LLRs
-------------------

A wordline is split into sixteen segments of SEG_LEN cells, one for each
tile, in bitline order (tile t owns bitlines t x SEG_LEN to
(t + 1) x SEG_LEN - 1). Soft-read beat i of a wordline carries cell i of every
segment, and LLR beat i carries the LLRs of those sixteen cells. LLR beats
leave in the order in which their soft reads were accepted, one LLR beat for
each soft-read beat. A 16 KB wordline is 131,072 cells, so 8,192 beats at
SEG_LEN = 8192.

Wordlines follow each other without any marker. The block counts beats and
starts a new wordline after SEG_LEN beats. Clearing CTRL.run stops the block
from accepting the first beat of the next wordline. The beats of the current
wordline are still accepted.

When no beat stalls, the LLR beat of a soft-read beat accepted at edge e has
llr_valid set at edge e + L, with L = 4W + 12 (60 at W = 12), so e + L + 1 is
the first edge that can take the beat. The sixteen cells of a beat leave
together. The latency is fixed. A stall never reorders or drops a beat. An LLR
stall delays the beats behind it. An input gap inside a wordline holds the
whole pipeline, so it delays by its length every beat still in it, including
those accepted before it.

Between wordlines the block pads the last window of each segment and drains
the pipeline before it takes the next wordline's first cell, so the LLRs of a
wordline whose beats have all been accepted never wait for the next
wordline's input. Inside a wordline the block waits for input and adds
nothing. sr_ready is low in these cases:

* while the two-entry input buffer would be full,
* at a wordline boundary while CTRL.run is 0,
* from the edge after the last beat of a wordline is accepted (edge e) until
  every cell of that wordline has been collected, and then until the window
  reaches step W - 1, or step 0 with the pipeline idle. The next wordline's
  first beat is therefore accepted at edge e + L + 2 at the earliest, and its
  cell enters an empty pipeline at window step 0.

With wordlines back to back and llr_ready high, the next wordline's first beat
is accepted at edge e + D. D is L + 2 when SEG_LEN + L + 1 is 0, 1 or 2 modulo
W, and otherwise the smallest value above L + 2 for which SEG_LEN + D - 1 is 0
modulo W. A wordline then costs SEG_LEN - 1 + D cycles: 8,256 at SEG_LEN = 8192
and W = 12 (D = 65). An LLR stall can hold the pad advance at step W - 1 after
sr_ready has risen, and the first beat then waits in the buffer until the stall
ends, as any beat behind an LLR stall does.

This is the rule of release 1.4 (ECO 3). Releases 1.1 to 1.3, and the ECO 2
top alone, take the next wordline's first cell at the window boundary while
the previous wordline is still in the pipeline, so a pause early in the next
wordline holds back the previous one's last LLR beats, and a wordline costs
8,196 cycles.

Output buffer
-------------

The advance that moves the pipeline is decided in cycle d, and the LLR beat it
produces is captured at edge d + 4, so R = 4 beats can still arrive after the
advance falls. The block holds five beats: the port register that drives
llr_data and a four-entry side buffer. The advance is given only while at
most one beat is held. The block therefore never drops a beat under any
llr_ready pattern, and it runs at full rate while llr_ready stays high.

Register port
-------------

The register port is a four-phase handshake on clk_cfg:

#. The controller sets cfg_we, cfg_addr and cfg_wdata and raises cfg_req. It
   holds all four until cfg_ack is seen high.
#. The block performs the access in the core domain and raises cfg_ack. For a
   read, cfg_rdata holds the data while cfg_ack is high.
#. The controller lowers cfg_req.
#. The block lowers cfg_ack at the first clk_cfg edge that samples cfg_req
   low. The controller may raise cfg_req again from the next edge on.

Inside, the request and a completion flag cross between the domains as levels,
each through a two-flop synchroniser. The clk_cfg side captures the address
and data when it starts an access, latches completion, and holds cfg_ack until
cfg_req falls. It drops its own request as soon as completion is latched, and
starts the next access only after the synchronised completion has stayed low
for four clk_cfg cycles.

Because of this the block never acknowledges an access that has not reached
the core. If the core is reset during an access, the access waits until the
core leaves reset and is then performed. A read may be performed twice in that
case, which has no side effect. A write may be performed twice with the same
data.

Registers
---------

Addresses are byte addresses of 32-bit registers. Unused bits read as 0.
Addresses that are not listed read as 0 and ignore writes.

=================  ========  ========  ============  ==========================================================
Address            Name      Access    Reset         Fields
=================  ========  ========  ============  ==========================================================
0x0000             CTRL      rw        0             [0] run. 1 lets wordlines in
0x0004             STATUS    ro, w1c   0             [0] busy (ro), [1] refused (w1c)
0x0008             SEG_LEN   rw, idle  8192          [15:0] cells per segment, 0 means 65,536
0x000C             PARAM     ro        W             [4:0] window length W
0x0040 + 4t        COEF[t]   rw, idle  0             [5:0] coupling coefficient of tile t, signed, t = 0 to 15
0x0100 + 4i        TRD[i]    rw, idle  none          [7:0] read level for code i, signed, i = 0 to 15
0x0140 + 4i        TNB[i]    rw, idle  none          [7:0] neighbour level for code i, signed
0x0200 + 4a        LEVEL[a]  rw, idle  none          [7:0] expected level E[p][c], signed, a = 8p + c
=================  ========  ========  ============  ==========================================================

STATUS.busy is 1 while CTRL.run is 1 or while any accepted soft-read beat has
an LLR beat that has not yet left the llr port. Registers marked idle can be
written only while busy is 0. A write to one of them while busy is
acknowledged, changes nothing, and sets STATUS.refused. Writing 1 to
STATUS.refused clears it. Reads are always performed.

A write is refused when STATUS.busy is set in the core cycle in which it is
performed, and STATUS.refused is set at that edge. Only one access is in
progress at a time and refused is set only by an access, so no register has
two writers in one cycle.

Clearing CTRL.run lets a wordline that has already begun in completely. A
first cell accepted up to two clk_core edges after the write is performed is
also let in, with its whole wordline. The core performs an access at the
third clk_core edge after the clk_cfg edge S that starts it, or the fourth if
the request rises too close to the first edge to be sampled there, before
cfg_ack rises.

A LEVEL write also reaches the tiles' own copies of the table. CTRL, STATUS,
SEG_LEN and COEF are reset by the core reset. TRD, TNB and LEVEL have no reset
and keep their contents through a core reset, so they must be written after
power-up before the first wordline.

Resets and clocks
-----------------

Each reset pin passes a two-flop synchroniser in its own domain. A reset of one
domain alone resets only that domain.

The core domain is in reset from the second clk_core edge at which rst_core_n
has been sampled low until the eighth clk_core edge after rst_core_n is first
sampled high again. Any pulse that is sampled at least once therefore holds the
core in reset for at least eight cycles. The stretch outlasts the reset's path
through the distribution registers to the tiles, so no LLR of a cell accepted
before the reset leaves the block after it. While the core is in reset
sr_ready and llr_valid are 0, every cell in flight and every buffered LLR beat
is discarded, and a register access waits without acknowledge. A soft-read
beat offered when the core domain enters reset may be withdrawn. An access
held through a core reset is performed in the first core cycle after it.
Inside the block each unit registers its own copy of the core reset, so its
flops clear one edge after the ports fall, and every unit leaves reset at the
same edge as the ports.

The register domain is in reset from the second clk_cfg edge at which
rst_cfg_n has been sampled low until the second clk_cfg edge after it is
sampled high. While it is in reset cfg_ack is 0. An access that was under way
is dropped, and a write may or may not have been performed. cfg_req may be
held high through a register-domain reset, and the access then starts again
once the domain is out of reset. The block then waits until its synchronised
completion flag has been low for four clk_cfg cycles, so cfg_ack is first
sampled high at the ninth clk_cfg edge after the register domain leaves reset
at the earliest (it is set at the eighth).

With ECO 1 (release 1.3), each domain also has an up flag, a flop that its
own reset pin clears without a clock edge and that is set at the first edge
after the domain leaves reset.
Each side takes the other side's handshake flag only while it sees the other
domain's up flag high through a two-flop synchroniser. While the core domain's
flag is seen low, the register domain holds its count of quiet done cycles at
0 and starts no access. While the register domain's flag is seen low, the core
holds both stages of its request synchroniser at 0 and performs nothing. The
request, acknowledge and done flags and every other flop keep their
synchronous resets, so cfg_ack, sr_ready and llr_valid change only at edges of
their own clocks, and each domain enters and leaves reset at the edges given
above.

After power-up, each reset must be held low for at least two cycles of its own
clock while that clock runs, and the two low periods must overlap. The resets
can then be released in either order and at any distance apart,
and either clock can start late, for example a core clock from a PLL that locks
after the register domain has left reset. No register is written and no access
is acknowledged that the controller did not make. An access that the
controller starts while the core domain is down waits without acknowledge,
and it is performed a few clk_cfg cycles after the core domain comes up, not
in the core's first cycle. After power-up such an access is first sampled high
on cfg_ack at the eleventh clk_cfg edge after the core domain leaves reset at
the earliest, since the core's up flag crosses two stages and the completion
flag must then stay low for four cycles. After a core reset alone, an access
that starts (edge S) no later than the third clk_cfg edge after rst_core_n
falls is held through the reset. A later one waits as at power-up. Every
assertion of a reset must last at least two cycles of its own clock. A shorter low pulse that the pin's
synchroniser does not sample resets nothing, but it can hold up the other
side's handshake for a few cycles. In release 1.3, such a pulse on rst_cfg_n
during an access can also make the core perform that access a second time,
with the same address and data, as a core reset can. A repeated read has no
side effect, and a repeated write writes the same value, except that a write
to an idle register that the first perform refused is taken by the second if
STATUS.busy has fallen in between, while STATUS.refused stays set. Release 1.4
removes the repeat (see "Unsampled reset pulses in release 1.4").

Releases 1.1 and 1.2 have no up flags. Their register domain's request flag
has no defined value until that domain has been in reset, and the core domain
takes a high flag as a register access, so if the core domain leaves reset
first a register can be written with an unknown address and value. They need
the stricter power-up order in the table.

=============  =========================================================================
Release        Power-up sequence
=============  =========================================================================
1.1 and 1.2    Both resets low for at least two cycles of their own clock with the
               clocks running, and rst_core_n low until rst_cfg_n has been sampled low
               at two clk_cfg edges. Both clocks must run before either reset is released.
1.3 (ECO 1)    Both resets low for at least two cycles of their own clock while that
               clock runs, with the two low periods overlapping. Either order of release,
               and either clock may start late.
1.4 (ECO 2)    As 1.3. Not released (see "Unsampled reset pulses in release 1.4").
=============  =========================================================================

In functional mode clk_core runs at 900 MHz, clk_cfg at 250 MHz and scan_en is
0. In shift mode both clocks run at 100 MHz and scan_en is 1.

Unsampled reset pulses in release 1.4
-------------------------------------

This section gives the rule of release 1.4 (ECO 2), which also holds ECO 3's
wordline boundary (section "Soft reads and LLRs"). Release 1.4 ships at both
speed grades.

A low pulse on rst_core_n or rst_cfg_n that no edge of its own domain's clock
samples, of any width and at any position relative to either clock, never
makes the core perform an access twice, never loses an access, and never
acknowledges an access that was not performed. It resets nothing, and it can
delay the handshake. Everything else stays as in release 1.3: the power-up
rule, either order of release, a late clock, each reset alone, a sampled
register-domain reset that drops an access under way (a write may or may not
have been performed, but never after the register domain has left reset), and
a core reset during an access, after which the access is performed as
released.

For example, take a write that the core has performed, with done raised but
not yet seen by the register domain, and a 2 ns low pulse on rst_cfg_n between
two clk_cfg edges. In release 1.3 the core sees the register domain's up flag
low for a few clk_core cycles and lets done fall. The request is still high, so
once the flag is seen high again the core performs the write a second time. In
release 1.4 done keeps its value while the flag is seen low and for two more
clk_core edges, until the request synchroniser again holds a sample taken after
the flag came back. The register domain then sees done and acknowledges the
write, which was performed once. Depending on where it falls, such a pulse
delays the perform, and with it cfg_ack, or the fall of done, and with it the
start of the next access.

Each pulse on rst_cfg_n delays cfg_ack by at most 3 clk_cfg cycles, and each
pulse on rst_core_n by at most 4, at both clk_core periods (1.111 ns and
1.0 ns). A pulse can delay only the access whose handshake it meets and the
access after it. The delays of separate pulses add, so an access met by one
pulse on each pin can be up to 7 cycles late. The delay is counted from the
clk_cfg edge at which cfg_ack would be set without the pulse to the edge at
which it is set.

Timing without a pulse
~~~~~~~~~~~~~~~~~~~~~~

The bound is counted against the handshake's own timing, given here for
synchronisers that take a change at the first edge after it. Let P be the
clk_cfg edge at which the previous access set cfg_ack, and R the first edge
that samples cfg_req high. The request fell at P, so done falls within three
clk_core cycles, the synchronised done is low from P + 2 and the quiet count
reaches four at P + 6. The access therefore starts at edge S = max(R, P + 7).
The core performs it and raises done within three clk_core cycles, which is
less than one clk_cfg period at both grades, so done is sampled at S + 1 and
cfg_ack is set at S + 3. The controller sees it high at S + 4.

Pulse on rst_cfg_n
~~~~~~~~~~~~~~~~~~

The pin falls after clk_cfg edge k and rises before k + 1. The register
domain is not reset, so only the core side of the handshake sees the pulse,
through the register domain's up flag. In the table, m is the last clk_core
edge that samples the flag low.

==  ===========================================================  ==========================================================
#   Step                                                         Worst case
==  ===========================================================  ==========================================================
1   cfg_up is cleared when the pin falls and set again           at clk_cfg edge k + 1, or k + 2 if the rising pin misses
                                                                 the flop's recovery time
2   The core samples cfg_up low                                  at up to four clk_core edges, the last one (m) less than
                                                                 one clk_core period before k + 1
3   The request synchroniser is cleared, then holds a sample     cleared up to clk_core edge m + 2, new sample at m + 4
    taken after cfg_up was seen high
4   done holds, then changes (a delayed rise or fall)            at m + 5, 4.4 to 5.6 ns after k + 1 at 1.111 ns and
                                                                 4.0 to 5.0 ns at 1.0 ns
5   done's synchroniser takes the change                         at clk_cfg edge k + 3 at both grades
6   Perform delayed: the pulse falls before the access starts    cfg_ack set at k + 5, at most S + 4, so 1 cycle late
    (k at most S - 1)
7   Fall of done delayed: the pulse falls before the first       next access starts at k + 9, at most P + 9 instead of
    clk_core edge after P (k at most P)                          P + 7, so 2 cycles late
==  ===========================================================  ==========================================================

A pulse that falls while done is high and the request is still up only holds
done high, which the register domain does not see. Unlike a reset that is
sampled, an unsampled pulse releases the clear of cfg_up while its D input is
already 1, so a pin that rises close to edge k + 1 can leave the flag at 0
until k + 2. The flag is then low for up to eight clk_core edges and steps 2
to 7 move one clk_cfg cycle later, which gives the bound of 3 cycles. Without
that miss the worst case is 2 cycles.

As an example at 1.111 ns, take an access that sets cfg_ack at P, with the
next request already waiting. rst_cfg_n falls 0.2 ns after P and rises 2 ns
later, and clk_core rises 0.5, 1.61, 2.72 and 3.83 ns after P. cfg_up is low
until P + 1, so all four clk_core edges sample it low. Without the pulse done
would fall at the third of them. Instead done holds until 5.56 ns after the
last one, 9.39 ns after P, which lies between P + 2 and P + 3. The synchronised
done is low from P + 4, the quiet count reaches four at P + 8, and the next
access starts at P + 9 instead of P + 7. Its cfg_ack is set at P + 12, two
cycles late.

Pulse on rst_core_n
~~~~~~~~~~~~~~~~~~~

The core domain is not reset and nothing in it reads core_up, so the perform
and done keep their timing. Only the register domain's quiet count sees the
pulse.

==  ===========================================================  ==========================================================
#   Step                                                         Worst case
==  ===========================================================  ==========================================================
1   core_up is cleared when the pin falls and set at the next    low for less than two clk_core periods (2.2 ns), which is
    clk_core edge, or the one after                              shorter than one clk_cfg period
2   clk_cfg edges j that sample core_up low                      at most one
3   The synchronised core_up is low                              for one cycle, after j + 1
4   The quiet count is cleared and counts again                  cleared at j + 2, four at j + 6, start at j + 7
5   Worst case: the count would have reached four at j + 2,      start at j + 7 instead of j + 3, so 4 cycles late
    with cfg_req waiting
==  ===========================================================  ==========================================================

A recovery miss on core_up does not change the bound, since the flag is still
low at one clk_cfg edge at most. The bound is exact, and the testbench reaches
it.

Check and measured delays
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO 2 power-up testbench checks the bound in its four pulse cases
(short_pulse, cfg_pulse_sweep, core_pulse_sweep and busy_edge_write). It
predicts the edge at which each access sets cfg_ack from the timing without a
pulse, and charges the access with every pulse that falls after clk_cfg edge
P - 1 and before its own cfg_ack. An access with no pulse charged must meet the
prediction exactly, and one with pulses may be late by at most the sum of
their bounds. Each case prints its largest delay in a BENCH line.

The table gives the largest delay seen, in clk_cfg cycles, by the pins that
pulsed within the access's window. ``make eco2-bound`` (and ``make GRADE=1000
eco2-bound``) runs the four pulse cases on the ECO 2 patched RTL and on the ECO 2
top's final netlist with its spare tile's (``icd_top_eco2`` with
``icd_tile_spare`` at 1.111 ns, ``icd_top_g1000_eco2`` with
``icd_tile_g1000_spare`` at 1.0 ns), each case with seeds 1 to 6 (short_pulse
without a seed and with seeds 3 to 6), and checks/pulse_delays.py gathers each
case's largest delay into ``build/checks_LEVEL/bound/delays.rpt``, failing on a
delay beyond the bound or a missing line. The netlists gave the same figures as
the RTL (run BND1 of the release 1.4 record, runs/12-spares-eco2.rst).

=================  ===========  =======  ========  ======
Case               Pins         Bound    1.111 ns  1.0 ns
=================  ===========  =======  ========  ======
cfg_pulse_sweep    rst_cfg_n    3        2         2
core_pulse_sweep   rst_core_n   4        4         4
short_pulse        one pin      3 or 4   0         0
short_pulse        both         7        6         2
busy_edge_write    rst_cfg_n    3        0         0
all four           none         0        0         0
=================  ===========  =======  ========  ======

The third cycle of the rst_cfg_n bound, for a recovery miss, cannot show in a
simulation without timing, so that cycle of the bound rests on the reasoning
above alone. In busy_edge_write every pulse falls after its access has started
and the next access follows long after, so its pulses never reach a position
that delays, and the case only shows that they add nothing.

Ports of icd_tile
-----------------

Every tile input and output passes a flop at the pin.

=============  ====  =====  ==========================================================
Port           Dir   Width  Description
=============  ====  =====  ==========================================================
clk_core       in    1      Core clock
ctl_rst        in    1      Synchronous reset, active high
ctl_adv        in    1      Advance: one cell or pad enters with each advance
cr_data        in    10     Corrected read y, signed
cr_first       in    1      First cell of a segment
cr_last        in    1      Last real cell of a segment
cr_pad         in    1      Pad cell, which produces no LLR
lt_we          in    1      Level-table write
lt_addr        in    6      Level-table address a = 8p + c
lt_data        in    8      Level-table entry, signed
llr_data       out   15     Bit 0's LLR in [4:0], bit 1's in [9:5], bit 2's in [14:10]
llr_valid      out   1      High for exactly one cycle for each new LLR beat
scan_en        in    1      Scan shift enable
scan_in        in    48     Scan chain inputs
scan_out       out   48     Scan chain outputs
=============  ====  =====  ==========================================================

All tile stages step on the advance registered at the pin and hold otherwise.
The LLR of a non-pad cell presented with ctl_adv = 1 leaves with llr_valid = 1
after exactly 4W + 7 advances when every cycle advances. llr_valid is low in
every cycle in which the tile holds, and during ctl_rst. A segment starts only
at window step 0, and the tile asserts this. A tile reset clears the step and
slot counters and the per-window valid bits, so no cell written before the
reset produces an LLR after it. The level-table copy has no reset.

Scan chains
-----------

Chains 0 to 191 run through the tiles: chain 48 x row + k enters chain k of tile
(row, 0) and passes through tiles (row, 1), (row, 2) and (row, 3), west to east.
Chains 192 to 206 hold the top's own clk_core flops and chain 207 its clk_cfg
flops. Each tile chain holds at most 125 flops and each top-level chain at most
500.

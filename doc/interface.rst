Whinchat-SOPT interface
=======================

Whinchat-SOPT takes ``LANES`` dual-polarization samples per cycle on the
west edge, returns them rotated on the east edge, and takes the
equalizer's decisions back on the east edge. It runs on two clocks that are
asynchronous to each other. ``core_clk`` (1.0 GHz) carries the sample path.
``ring_clk`` (250 MHz) carries the daisy-chained register ring on the south
edge, and the registers live in that domain. The core works from a copy of
the registers that a handshake keeps up to date.

A value "at the pins in cycle t" is sampled at the clock edge that ends
cycle t, as in the plan. Cycle counts are in the clock of the port they
name.

Ports
-----

The timing budget is the external input or output delay against the clock
of the port, with 0 ns as the minimum.

==================  =====  ==============  =========  ================  ========================
Port                Dir    Width           Clock      Edge              Budget
==================  =====  ==============  =========  ================  ========================
``core_clk``        in     1                          south, west end
``core_rst_n``      in     1               core_clk   south, west end   asynchronous, active low
``ring_clk``        in     1                          south
``ring_rst_n``      in     1               ring_clk   south             asynchronous, active low
``in_data``         in     28 x LANES      core_clk   west              input 0.4 ns
``in_valid``        in     1               core_clk   west              input 0.4 ns
``out_data``        out    32 x LANES      core_clk   east              output 0.35 ns
``out_valid``       out    1               core_clk   east              output 0.35 ns
``eq_data``         in     64              core_clk   east              input 0.5 ns
``eq_valid``        in     1               core_clk   east              input 0.5 ns
``ring_in_data``    in     8               ring_clk   south             input 1.6 ns
``ring_in_frame``   in     1               ring_clk   south             input 1.6 ns
``ring_out_data``   out    8               ring_clk   south             output 1.6 ns
``ring_out_frame``  out    1               ring_clk   south             output 1.6 ns
``scan_en``         in     1                          south             shift mode only
``test_mode``       in     1                          south             shift mode only
``scan_in``         in     8                          south             shift mode only
``scan_out``        out    8                          south             shift mode only
==================  =====  ==============  =========  ================  ========================

In functional mode you must hold ``scan_en`` and ``test_mode`` low.
``scan_out`` is then low. With ``test_mode`` high the reset synchronizers
pass the reset pins straight through, so the scan controller owns reset.

Samples and symbols
-------------------

Lane l of ``in_data`` holds bits ``28 l`` to ``28 l + 27``: X I in the low
7 bits, then X Q, Y I and Y Q, each signed. Lane 0 is the earliest sample.
``out_data`` uses the same order with 8-bit components, so lane l is at
``32 l``. A sample at the pins in cycle t with ``in_valid`` set appears on
``out_data`` in cycle t + 5 with ``out_valid`` set. While ``out_valid`` is
low, ``out_data`` keeps the last valid sample. The data registers have no
reset, so ``out_data`` is undefined from core reset until the first valid
output. There is no backpressure.

``eq_data`` carries two returned symbols of 32 bits, each in the order of
an ``out_data`` lane. The DELAY register's ``RETURN_SLOT`` selects the slot
that is used: bits 31 to 0 when it is 0, bits 63 to 32 when it is 1. The
returned symbol at the pins in cycle t is paired with the input symbol that
was at the pins in cycle t - D. ``eq_valid`` qualifies the whole word.
The paired symbol is the first on-time sample of its input cycle (lane 0,
or lane 1 in every other valid cycle when LANES is odd). An equalizer that
returns the on-time decisions of each output cycle in order, the first in
bits 31 to 0, needs ``RETURN_SLOT = 0``, and one that returns it in bits 63
to 32 needs ``RETURN_SLOT = 1``.

Registers
---------

===  ========  =====  ===========================================  ==============
Adr  Name      Bytes  Fields                                       Reset
===  ========  =====  ===========================================  ==============
0    NOISE     5      ``r`` [39:20], ``q`` [19:0], unsigned Q4.16  r 0x40000, q 0x00001
1    WINDOW    1      tracking enable [2], length code [1:0]       0x04
2    DELAY     2      ``RETURN_SLOT`` [11], D [10:0]               0x0040
3    BYPASS    1      limit drop [4], limit clear [3], clear [2],  0x00
                      hold [1], identity [0]
4    STATUS    2      read only, see below                         0x0000
5-7  reserved  1      read as 0, writes are ignored
===  ========  =====  ===========================================  ==============

Bits that the table does not name read as 0 and ignore writes. D is kept
as written and clamped to 64 to 1,024 where it is used. Length code 0, 1 and
2 select windows of 16, 32 and 64 pairs, and code 3 is 16. A ``r`` below 1.0
counts as 1.0.

STATUS holds the valid count of the last window [15:8], the tracking limit
[2], tracking enabled [1] and pairs enabled [0], which is 1 from the first
window start after the fill count has reached D + 64 and 0 from core reset
and from each fill restart. Bits 7 to 3 are 0. The
tracking limit and limit clear exist from release 1.1. In release 1.0
BYPASS bit 3 reads 0 and ignores writes, and STATUS bit 2 is 0. Limit drop
exists from release 2.3, and in earlier releases BYPASS bit 4 reads 0 and
ignores writes.

Ring frames
-----------

A frame is the run of bytes on ``ring_in_data`` while ``ring_in_frame`` is
high, one byte per ``ring_clk`` cycle. Frames are separated by at least one
cycle with the strobe low.

==========  ===============================================================
Byte        Content
==========  ===============================================================
0           hop count
1           command: write [7], 0 [6:3], address [2:0]
2 onwards   data bytes of the addressed register, least significant first
==========  ===============================================================

A frame is exactly ``2 + Bytes`` long, with Bytes from the register table.

Forwarding. Every byte is sent on ``ring_out_data`` and ``ring_out_frame``
exactly two ``ring_clk`` cycles after it was at the input pins. The hop byte
goes out decremented by one, modulo 256. A frame whose hop count is 0 on
arrival is addressed to this block, and its forwarded copy carries hop 255.
Every other byte goes out as it came, except the data bytes of a read
addressed to this block, which carry the register's value.
``ring_out_data`` has a meaning only while ``ring_out_frame`` is high.

Writes. An addressed write is executed only if its strobe was high for
exactly ``2 + Bytes`` cycles. The register takes the new value at the edge
that ends the second cycle after the first low strobe: if the last byte is
at the pins in cycle L, the register holds the new value from cycle L + 3.
A frame that is too short or too long is not executed, and its bytes are
still forwarded as they came.

Reads. The block samples the addressed register when the command byte is in
its input register, one cycle after the command byte was at the pins, and
shifts that value out in the data bytes. A read therefore returns one
consistent value even if STATUS changes while the frame passes. Data bytes
beyond the register's length are forwarded unchanged. A read shorter than
``2 + Bytes`` carries the register's low bytes in the data bytes that it
has.

Core copy
---------

The ring side holds a copy of all registers stable and toggles a request.
The core side synchronizes the request in two flops, loads its copy in one
cycle and returns the toggle as an acknowledge through two ``ring_clk``
flops. The ring side then takes a new copy and toggles again, so the loop
runs all the time. The core copy is loaded whole, so it never holds a mix
of two register values.

The held copy has no reset. The ring side takes a new one only after the
acknowledge of the last request has returned, so the held copy never
changes while the core side may load it. A reset of the ring side sets the
request back to 0, which can withdraw a request that the core side has
half seen, and the core side can then still load the held copy for up to
1 ns plus four ``core_clk`` cycles. After a ring reset the ring side
therefore also waits 4 ``ring_clk`` cycles before its first new copy.

After a write, the core copy holds the new value no later than 6
``ring_clk`` cycles plus 4 ``core_clk`` cycles after the start of cycle
L + 3, that is 28 ns. The same bound holds after the release of either
reset, counted from the cycle in which that domain's units leave reset.
The bound contains one extra cycle of each clock for a synchronizer that
resolves late. The ring interface's unit test measured 25.3 ns at most on release
2.3 (run record "Release 2.3 run"). The copy never changes
before the third ``core_clk`` edge after the ``ring_clk`` edge that ends
cycle L + 3, because the request passes two synchronizer flops before the
load.

STATUS crosses the other way with the same scheme. The core holds a
snapshot stable and toggles, and the ring side loads its copy. After a
core reset the core waits 20 ``core_clk`` cycles before its first new
snapshot, because the ring side can still load a withdrawn request for up
to 1 ns plus four ``ring_clk`` cycles. A STATUS read returns a value that
the core held at most 12 ``ring_clk`` cycles earlier. Every load of either
copy takes a word that the other side held whole, also when one domain
alone is reset.

Tracking limit
--------------

The tracking limit is sticky. It sets in the core cycle in which the angle
registers take a correction that was scaled with a saturated secant or
tangent entry (angle 2 near 90 degrees Stokes) from a window with at least
one counted pair. It clears only by a core reset or while the core copy
has ``limit clear`` set, and it stays 0 in every cycle after the core copy
takes ``limit clear`` = 1 until the cycle after the copy takes 0 again.
Software re-arms it by writing ``limit clear`` 1 and then 0, which touches
neither the angles nor the traffic. What a ring read of STATUS returns
follows from the crossing bound above (12 ``ring_clk`` cycles) and the
core copy bound (28 ns, 7 ``ring_clk`` cycles):

=============================  ================================================================
Case                           Bit 2 of a STATUS read
=============================  ================================================================
read that meets a set          0 or 1 if the command byte is sampled within 12 ``ring_clk``
                               cycles of the core cycle in which the flag sets, and 1 from
                               then on until it is cleared
``limit clear`` written 1      0 in every read whose command byte is sampled in cycle L + 23
in cycle L                     or later while the bit stays 1
``limit clear`` written 0      the flag as the core has it, from cycle L + 23 on; it sets
in cycle L                     again only with the next saturated correction taken
hold or clear set              unchanged: no correction is taken, so the flag neither sets
                               nor clears; a correction that hold or clear drops in its last
                               cycle does not set it either
tracking disabled              unchanged, since no correction is taken; a correction already
                               in its register when the copy changes is still taken by the
                               angles and sets the flag if it is marked
window without a pair          unchanged: its correction is not taken
core reset alone               the core's flag is 0 from the first cycle of the units' reset;
                               a read whose command byte is sampled up to 12 ``ring_clk``
                               cycles after the units leave reset may still return the value
                               from before the reset, and every later one returns 0 until a
                               new saturated correction is taken
ring reset alone               0 from the ring copy's reset; a read whose command byte is
                               sampled up to 12 ``ring_clk`` cycles after the ring's units
                               leave reset returns 0 or the core's flag, and every later one
                               the core's flag, which the ring reset does not touch (the core
                               copy of ``limit clear`` follows the BYPASS reset value 0, so a
                               flag held at 0 by it is re-armed)
=============================  ================================================================

Limit drop
----------

Near angle 2 = 90 degrees Stokes a correction scaled with a saturated
secant or tangent entry is wrong in size. BYPASS bit 4 (``limit drop``)
drops the part that the saturated entries scale. While the core copy has
``limit drop`` set, a correction that carries the saturated mark, which is
the mark that sets the tracking limit, keeps every term that no secant or
tangent entry scales: the term of angle 2, the unscaled residual term of
angle 3 and the stored-minus-predicted terms of all three angles. Its
products with the saturated secant (angle 1) and tangent (angle 3) are 0.
The residual along the axis that angles 1 and 3 share at the pole is then
still corrected, through angle 3, and the fiber stays tracked while it
crosses the band or stays in it. The core copy's value in cycle 7 of the
loop table, when the scaled residual is registered, decides. A correction
without the mark is taken whatever the bit.

Nothing else changes. The correction is rounded, registered and taken as
with ``limit drop`` = 0, the window, the gain recursion and the covariance
go on as before, and the tracking limit sets as before, so STATUS shows
that the tracker is in the band. With ``limit drop`` = 0 every result
equals release 2.2's.

You can set the bit before traffic and keep it set, or set it when a STATUS
read shows the tracking limit. A fiber that enters the band and stays there
stays settled with the bit set, with no more decision errors than with the
bit at 0 (reference model document, section "Fiber and scenarios"). The flag
sets again in every window with marked corrections, so you can re-arm it
with ``limit clear`` and read STATUS after a few windows to see whether
the tracker is still in the band. You need not clear ``limit drop`` when
the tracker leaves the band, because it acts only on marked corrections. A
BYPASS write sets all five bits, so write hold, clear, identity and
``limit clear`` with the values that they must keep.

In the table, cycles 6 to 12 are those of the loop table in the block
plan (section "Loop latency"), L is the cycle in which the last byte of a
write is at the pins, and f and r are the cycles of a ring reset as in
"Resets". The bounds follow from those of the core copy, which holds a
written value no later than 28 ns after the start of cycle L + 3 and never
before the third ``core_clk`` edge after the ``ring_clk`` edge that ends
cycle L + 3.

==============================  ================================================================
Case                            Result
==============================  ================================================================
marked correction, bit 1        The scaled residual registers load 0 for angle 1 and the unscaled
                                term alone for angle 3 at the end of cycle 7, and angle 2's term
                                as always. The correction registers load the result at the end
                                of cycle 10, and at the end of cycle 11 the angles and rates take
                                it and the tracking limit sets.
marked correction, bit 0        Taken as in release 2.2, with the secant and tangent products, at
                                the same cycles, and the tracking limit sets.
copy changes in cycle 7         The copy is loaded whole at one ``core_clk`` edge, so cycle 7 sees
                                either the old or the new bit, and both products are dropped or
                                kept together. After a write in cycle L, a correction whose cycle
                                7 starts 28 ns or more after the start of cycle L + 3 follows the
                                new bit. One whose cycle 7 starts before the third ``core_clk``
                                edge after the ``ring_clk`` edge that ends cycle L + 3 follows
                                the old bit. A change in cycles 8 to 11 does not touch a
                                correction already scaled.
hold, clear, tracking disabled  As with ``limit drop`` = 0. Hold, clear or a disabled tracker in
                                cycle 10, or clear in any of cycles 6 to 10, drops every
                                correction, marked or not, and the flag does not set. Hold or
                                clear in cycle 11 keeps the angles and the flag from taking a
                                correction that cycle 10 took. A tracker disabled only in cycle
                                11 still advances the angles, and a marked correction still sets
                                the flag.
window without a counted pair   No correction and no mark, whatever the bit. The correction
                                registers stay at 0, the flag does not change, and the recursion
                                treats the window as one without a pair.
tracking limit                  Sets at the end of cycle 11 for a marked correction that cycle
                                10 took, whatever the bit, at the edge at which the angles take
                                it. It does not set if hold or clear is set in
                                cycle 11 or the core copy has ``limit clear`` set. A STATUS read
                                shows it within the bounds of "Tracking limit".
core reset alone                The core copy holds 0 while the core's units are in reset, and
                                the bit from BYPASS no later than 28 ns after they leave it. The
                                fill count restarts, so no pair is taken for at least D + 64
                                cycles (128 ns or more), and the first correction after the
                                reset follows the bit as written. BYPASS keeps the bit, and the
                                flag is 0 after the reset.
ring reset alone                BYPASS takes 0. The core copy keeps the bit at least until cycle
                                f + 4 and holds 0 no later than 28 ns after the start of cycle
                                r + 4, when the ring's units leave reset. Marked corrections are
                                then taken whole until you write the bit again. The angles, the rates
                                and the flag are not touched.
BYPASS write after ring reset   With the strobe low in cycle r + 4, the earliest frame has its
                                bytes at the pins in cycles r + 5 to r + 7, and BYPASS holds the
                                written bits from cycle r + 10. The core copy holds the bit from
                                before the reset or 0 until it takes the written bit, no later
                                than 28 ns after the start of cycle r + 10. It then keeps it,
                                because the core takes the copies in the order in which the ring
                                side held them. A frame whose strobe is already high in cycle
                                r + 4 is not parsed.
read of BYPASS                  Returns ``limit drop`` in bit 4 beside bits 3 to 0, as BYPASS
                                holds it when the command byte is sampled, and 0 in bits 7 to 5.
                                A read right after a write returns the written bit. The read
                                shows the register, which the core copy can trail by up to
                                28 ns.
==============================  ================================================================

Requests that meet
------------------

Read and write on one SRAM row. This never happens. The symbol read trails
the write by D - 8 symbols and the angle read by D - 48 symbols, modulo
1,024. For every D from 64 to 1,024 both distances lie between 8 and 1,008
symbols, and a row holds two symbols, so the read row and the write row are
always at least four rows apart.

DELAY write in mid-traffic. When the core copy of D or ``RETURN_SLOT``
changes, the fill count restarts and the correlator stops taking pairs. It
takes pairs again from the first window start at which the count has
reached D + 64, so no pair comes from a word written before the change. A
write of the same value changes nothing. A new written value restarts the
fill even where the clamped D stays the same.

WINDOW write in mid-traffic. A new length code takes effect at the next
window start, and the window in progress closes with its old length.
Clearing tracking enable stops corrections from the next window close and
sets the covariance to its start values, and the angles keep turning at
their rates.

BYPASS in the cycle a correction is taken. Hold and clear win. The
correction of a window is dropped if the core copy has tracking enable
clear or hold set in cycle 10 of the loop table, when the correction is
rounded into its register, or clear set in any of cycles 6 to 10. The
angle and rate registers then take it at the end of cycle 11 unless hold or
clear is set in that cycle. Clear also zeroes the angles, the rates and
every correction in flight. Identity acts only on the coefficient register
of the conversion pipeline, so the tracker goes on measuring and correcting
while the rotator passes samples unrotated.

A frame that arrives while the core copy is loading. The ring side changes
its held copy only when the core has acknowledged the last one, so a load
always takes a complete, settled value. A write that lands during a load
reaches the core in the next round, within the bound above. The core may
therefore take the older or the newer value first, and never a mix.

Two frames back to back. Frames separated by one low cycle are both
parsed. The first write takes effect from cycle L + 3, and the command byte
of a second frame with one low cycle between is sampled in cycle L + 4, so
a read right after a write returns the new value. Two writes to the same
register leave the second value. The core copy may skip the first of two
quick writes.

Resets
------

Each reset pin goes through its own two-flop synchronizer. Both its fall
and its rise are taken on the clock edge, so the port gates switch only on
clock edges. The synchronizer feeds one reset stage and then one copy for
each unit, which the unit uses as a synchronous reset. A port gate opens in
the cycle the unit copies release and closes one cycle before they assert.
A low pulse must last at least one cycle to be seen.

Core reset alone. The sample path, the delay line, the correlator, the
tracker and the core side of both handshakes reset. The core copy takes
the reset values of the registers while the units are in reset, and the
ring values within the bound above after they leave it. The angles and
rates restart at 0, and the fill count restarts. The ring registers, the
ring copy of STATUS and the forwarding of frames are not disturbed.

Reset after test. In release 2.1 the conversion stages and several
tracker and delay-line registers load only when their inputs move, and
their enables are opened by the unit's reset. After scan shift and capture
you must assert the core reset before functional traffic, because a stage
whose held state matches its enable's compare keeps a matrix left by the
test until a table index moves. The earlier releases refill these stages
within six cycles without a reset.

Ring reset alone. The registers take their reset values, and the core copy
follows within the bound above, which restarts the fill count if D or
``RETURN_SLOT`` was not at its reset value. Any frame in progress is cut. A
forwarded frame reaches the next block with its strobe falling early, so it
is dropped there. After the release the block neither parses nor forwards
until ``ring_in_frame`` has been low for a cycle. The core keeps running.

In the table, f is the first cycle in which the pin is low at the pins and
r the first cycle in which it is high again, both in the clock of the
port. The unit copies hold the units in reset from cycle f + 4 to cycle
r + 3.

==================  ==================================  ==================================================
Port                Pin falls                           Pin rises
==================  ==================================  ==================================================
``in_valid``        taken up to f + 2, ignored from     taken again from r + 4
                    f + 3
``eq_valid``        taken up to f + 2, ignored from     taken again from r + 4
                    f + 3
``out_valid``       may be high up to f + 2, low from   may be high from r + 4, and is first high in
                    f + 3                               r + 9 for traffic from r + 4
``ring_in_frame``   bytes at the pins up to f are       parsed after a low strobe in cycle r + 4 or
                    forwarded, later ones are not       later, so the earliest accepted byte is in r + 5
``ring_out_frame``  may be high up to f + 2, low from   may be high from r + 4, and the earliest forwarded
                    f + 3                               byte is in r + 7
==================  ==================================  ==================================================

A strobe that is low only before cycle r + 4 does not arm the parser, so
you must drop it again after the release before the first frame.

Zelkova-BP interface
====================

Zelkova-BP takes filtered fan-beam views on the view link, rebins them to
parallel rays and adds the backprojection of one pass of angles to a running
image that streams in and out beside the DRAM controller. This page gives
everything that can be seen at the ports and in the registers. The arithmetic
is given exactly, so that the reference model in ``model/`` and the RTL agree
bit for bit.

Two products are built from the same RTL. They differ only in the number of
angles in each partition (``ANGLES``) and in what follows from it.

=================================  =============================  =============================
Item                               12-angle product               16-angle derivative
=================================  =============================  =============================
Levels                             ``zbp_top``, ``zbp_part``      ``zbp_top_a4``, ``zbp_part_a4``
Angles a partition (``ANGLES``)    3                              4
Angles a pass, all enabled         12                             16
Angles of partition p              3p to 3p+2                     4p to 4p+3
pass_angles                        3 x enabled partitions         4 x enabled partitions
Global angles with effect          0 to 11                        0 to 15
Reload bound                       6,200 cycles                   8,266 cycles (6,200 per 12
                                                                  angles)
IDCODE                             0x2B9C0A6B (part 0xB9C0,       0x1B9C1A6B (part 0xB9C1,
                                   version 2)                     version 1)
Partition SRAMs                    12 (3 a partition)             16 (4 a partition)
=================================  =============================  =============================

Every other port, register, packet, rule and limit on this page holds for
both. Where a figure below depends on the product, it is given as A angles a
partition, with A = 3 or 4.

Ports of zbp_top and zbp_top_a4
--------------------------------

All transfers use the AXI-Stream handshake. A beat is transferred on a rising
clock edge at which both ``tvalid`` and ``tready`` are 1.

============================  =====  ========  ==============================================
Port                          Dir    Clock     Meaning
============================  =====  ========  ==============================================
core_clk                      in               core clock, 85 MHz
core_rst_n                    in     async     core reset, active low
view_clk                      in               view-link clock, 62.5 MHz
view_rst_n                    in     async     view-link reset, active low
view_tdata[31:0]              in     view_clk  link word
view_tvalid                   in     view_clk  link word valid
view_tlast                    in     view_clk  last word of a packet
view_tready                   out    view_clk  link word accepted
img_in_tdata[63:0]            in     core_clk  two running pixels (see Image streams)
img_in_tvalid                 in     core_clk
img_in_tlast                  in     core_clk  last word of an image row
img_in_tready                 out    core_clk
img_out_tdata[63:0]           out    core_clk  two updated pixels
img_out_tvalid                out    core_clk
img_out_tlast                 out    core_clk  last word of an image row
img_out_tready                in     core_clk
tck                           in               test clock, 20 MHz
trst_n                        in     async     TAP reset, active low
tms, tdi                      in     tck       IEEE 1149.1
tdo                           out    tck       IEEE 1149.1, changes on the falling edge of tck,
                                               0 outside Shift-IR and Shift-DR (no output enable)
scan_mode                     in     static    1 in scan test
scan_en                       in     tck       scan shift enable
scan_in[11:0]                 in     tck       scan chain inputs
scan_out[11:0]                out    tck       scan chain outputs
============================  =====  ========  ==============================================

In functional operation scan_mode and scan_en are 0. The three clocks are
asynchronous to each other.

View link packets
-----------------

Every packet is a header word followed by its payload, and its last word
carries ``view_tlast``. Bits [31:28] of the header give the type.

======  ======  ======  ============================================================
Type    Name    Words   Header fields
======  ======  ======  ============================================================
0       NULL    1       none; the packet is ignored
1       VIEW    257     none; 256 sample words follow
2       CONFIG  2       [11:0] register address; one data word follows
3       PASS    1       [6:0] release count R (0 to 64; larger values count as 64)
others  --      --      bad packet
======  ======  ======  ============================================================

Header bits outside the fields listed are ignored. A VIEW packet carries the
512 channels of one view as signed 16-bit samples. Sample word n (0 to 255)
holds channel 2n in bits [15:0] and channel 2n+1 in bits [31:16].

A packet is accepted only when its tlast falls on its last word. A packet
whose tlast comes early, or does not come on its last word, is dropped and
sets STATUS.bad_packet. After a packet that is too long, the words up to the
next tlast are discarded. A packet with an unknown type is discarded up to its
tlast and sets STATUS.bad_packet. A dropped CONFIG or PASS packet has no
effect, and a dropped VIEW packet commits no slot.

A packet whose header or CONFIG data word already shows the wrong length (a
VIEW or CONFIG header with tlast, or a NULL or PASS header or CONFIG data
word without it) is dropped at once. It never waits for room in the ring, a
pending pass or a held write.

The ring
--------

The ring holds 64 views in slots 0 to 63. Views are written to slots in the
order in which they arrive, starting at slot 0 after a core reset. A view is
committed to its slot only when its packet ends with the right length, so a
dropped view leaves its slot to the next one. The ring counts the slots that
it holds (0 to 64).

Each PASS command names a release count R. When the reload of that pass ends,
the R oldest held slots are released (all held slots if fewer are held). A
VIEW packet is held at its header while all 64 slots are held, and its sample
words are held while a reload runs, because the ring is read then. A sender
must therefore send the PASS command that frees room before any view that
needs the room. A VIEW packet that waits for room holds up the link behind
it, and the design does not detect a sender that breaks this rule.

A pass of P adjacent angles reads the views of all of them from the slots
held when its reload starts. With a fan that spans F views, it needs P + F
held slots, so P + F must be at most 64. A 12-angle pass allows F up to 52
and a 16-angle pass F up to 48. The design does not detect a geometry that
breaks this bound: the views that do not fit are never held, and the angles
that need them read other views' slots.

The oldest slots are released, so the outcome does not depend on when views
arrive, as long as R is no larger than the number of slots held after the
releases of all earlier passes. A sender that keeps its own count of held
slots can meet this.

A pass finds its views by slot number (register VBASE below). The sender
knows the slot of each view from the order of the views it sent since the
last core reset or BIST run (see Memory BIST).

Configuration registers
-----------------------

A CONFIG packet writes its data word to the register at its address. Writes
to addresses that are not listed are ignored and set STATUS.bad_address.

==============  ===========  ======================================================  ==========
Address         Name         Bits                                                    Reset
==============  ===========  ======================================================  ==========
0x000 + 4g      U0[g]        [26:0] signed, 11 integer and 16 fraction bits          0
0x001 + 4g      DUX[g]       [26:0] signed, 11 integer and 16 fraction bits          0
0x002 + 4g      DUY[g]       [26:0] signed, 11 integer and 16 fraction bits          0
0x003 + 4g      VBASE[g]     [5:0] slot of view 0 of angle g                         0
0x040           ENABLE       [3:0] partition enables, bit p for u_part<p>            0xF
0x041           CONTROL      [0] write 1 to clear the sticky STATUS bits             --
0x042           ROWS         [9:0] image rows a pass, 1 to 512; 0 and over 512       512
                             count as 512
0x080 + 2k      TVIEW[k]     [31:16] vb, signed, 2^-10 view;                         0
                             [15:0] vs, signed, 2^-14 view a sample
0x081 + 2k      TCHAN[k]     [31:16] cb, signed, 2^-6 channel;                       0
                             [15:0] cs, signed, 2^-12 channel a sample
==============  ===========  ======================================================  ==========

Here g is the global angle (0 to 15) and k the table segment (0 to 31). Upper
bits that are not listed are ignored. Partition p owns the global angles
Ap to Ap+A-1. In the 12-angle product, angles 12 to 15 are accepted and have
no effect. In the 16-angle derivative every angle has effect.

U0, DUX, DUY, VBASE, ENABLE and ROWS form the shadow set. A write goes to the
shadow set, and the pass copies the whole shadow set to the active set when
it starts. A write to the shadow set is held (the link stalls) while a pass is
pending, that is requested and not yet started, and it takes effect once the
pending pass has copied the set. This keeps a later pass's values out of a
pass that is already requested. Every partition receives these writes and the
copy, whether it is enabled or not.

The geometry table (TVIEW, TCHAN) is written directly when no pass is
pending and no reload runs. A table write that arrives while a pass is
pending or a reload runs is held (the link stalls), because the rebinner
reads the table then. It sets STATUS.table_write_held in each cycle that it
waits, and it is written in the first cycle in which no pass is pending and
no reload runs. A held write therefore applies to the first pass whose reload
starts after it is written. The words behind it on the link, a shadow-set
write or a PASS packet included, wait behind it and keep their meaning. A
sender still sends the VIEW packets that a requested pass needs before any
CONFIG packet that follows its PASS packet, as for shadow-set writes, since
a held write stalls the link until that pass's reload has ended. A core or
view reset loses a held write, as it loses any word in flight (see Resets).
A BIST start halts the parser with the write still held, and the write is
offered again, and held or written by the same rule, once the BIST run has
ended. Release 1.4 dropped such a write instead (see Revisions).

Passes
------

A PASS packet requests a pass. It is held (the link stalls) while another
pass is pending. A pass starts when it is pending and no earlier pass is in
its reload or image phase, and it then copies the shadow set.

The pass reloads the angles of the enabled partitions, partition 0 first and
angle Ap to Ap+A-1 in order, 512 rebinned samples each. It then runs the image
phase, which takes ROWS x 256 words from img_in and gives the same number on
img_out. The figure pass_angles is A times the number of enabled partitions.
With every partition enabled, the reload takes at most 6,200 cycles for 12
angles and 8,266 for 16 angles (6,200 per 12 angles). It is counted from the
last img_out word of one pass to the first of the next, less the 12 cycles
from a coordinate to its output word. The bound holds when the next pass is
already pending, its first img_in words are waiting, img_out_tready is 1 and
no BIST run comes between the passes. Beyond one rebinned sample a cycle, the
reload's fill takes less than 56 cycles in both products.
The reload of a pass can start before the image phase of the previous pass
has drained its last words, but only after its last coordinate was issued.

With no pass pending or running, the design waits. A pass with no enabled
partition still runs its image phase and returns img_in unchanged.

Rebinning
---------

For global angle a and sample t (0 to 511), let j = t mod 16 and k = t / 16
(integer division). With the fields vb, vs of TVIEW[k] and cb, cs of TCHAN[k]:

* vpos = ((VBASE[a] * 1024) + vb + floor(vs * j / 16)) mod 65536
* v0 = floor(vpos / 1024), v1 = (v0 + 1) mod 64, fv = floor(vpos / 4) mod 256
* cpos = cb + floor(cs * j / 64), a signed integer (17 bits suffice)
* c0 = floor(cpos / 64), c1 = c0 + 1, fc = cpos mod 64

where floor rounds toward minus infinity and mod gives a result in 0 to m-1.
Let V(v, c) be channel c of the view in slot v when 0 <= c <= 511, and 0
otherwise. Then

* a0 = V(v0, c0) + floor((V(v1, c0) - V(v0, c0)) * fv / 256)
* a1 = V(v0, c1) + floor((V(v1, c1) - V(v0, c1)) * fv / 256)
* R[a][t] = a0 + floor((a1 - a0) * fc / 64)

Each result lies between its two inputs, so R is a signed 16-bit sample. A
slot is read whatever it holds; the sender is responsible for VBASE pointing
at held views.

Backprojection
--------------

Pixel p (0 to 511) of row y (0 to ROWS - 1) of angle a has the detector
coordinate

* u(p, y) = (U0[a] + p * DUX[a] + y * DUY[a]) mod 2^27, read as a signed
  27-bit number,
* i(p, y) = floor(u / 65536), a signed 11-bit integer, and
  f(p, y) = floor(u / 256) mod 256.

The pixel pair x covers pixels 2x and 2x+1. It reads one word of the angle's
row, whose address is w = min(max(min(i(2x, y), i(2x+1, y)), 0), 511). The
sample with index n counts as

* S(n) = R[a][n] when 0 <= n <= 511 and 0 <= n - w <= 3, else 0.

The value of the angle at pixel p is

* b(p, y) = S(i) + floor((S(i + 1) - S(i)) * f / 256),

a signed 16-bit number. Samples outside 0 to 511 thus count as zero, on both
sides of the detector. The read holds all four samples of both pixels while
abs(DUX) < 2, and a sample that falls outside the word read counts as zero when
abs(DUX) >= 2.

Partition p adds the values of its A angles into two signed 24-bit
partial sums, one for each pixel of the pair. The top adds the partial sums of
the partitions enabled in the active set, sign-extended, to the running
pixels:

* out(p, y) = (in(p, y) + sum over enabled p of psum) mod 2^32.

Image streams
-------------

Word n of a pass (n = 0 to ROWS x 256 - 1) is pair x = n mod 256 of row
y = n / 256. Bits [31:0] hold pixel 2x and bits [63:32] pixel 2x+1, as signed
32-bit numbers. img_out_tlast is 1 on the last word of every row (x = 255).
img_in_tlast must be 1 on exactly the same words. A mismatch sets
STATUS.img_framing, and the word is used as it is.

The design takes img_in words into a 16-word FIFO whenever it has room, also
ahead of a pass. It consumes them only in the image phase of a pass. The
sequencer issues a pixel pair only when its img_in word is in the FIFO and a
place in the output FIFO is reserved for its result, so back-pressure on
img_out holds the input and never loses a word.

The fixed latency from the issue of a pixel pair to its img_out word is
12 core_clk cycles when the output FIFO is empty and img_out_tready is 1. With
no back-pressure the image phase gives one word a cycle, 256 cycles a row.

STATUS
------

STATUS is read through the TAP (instruction STATUS). Sticky bits are set by
the events below, and cleared by a core reset or by CONTROL bit 0.

=====  ======================  =======  ==============================================
Bit    Name                    Kind     Meaning
=====  ======================  =======  ==============================================
0      bad_packet              sticky   a packet was dropped (length or type)
1      table_write_held        sticky   a table write had to wait because a pass was
                                        pending or a reload ran
2      bad_address             sticky   a CONFIG packet named an unlisted address
3      img_framing             sticky   img_in_tlast did not match the row end
4      pass_pending            level    a pass is requested and not started
5      pass_running            level    a pass is in its reload or image phase
6      ring_full               level    all 64 slots are held
7      ring_empty              level    no slot is held
8      clock_on                level    the core root clock gate is open
9      bist_busy               level    a BIST run is in progress
10     bist_done               level    the last BIST run has ended
11     bist_fail               level    the last BIST run found a fault
15:12  active_enable           level    ENABLE of the active set, 0xF after a core
                                        reset
=====  ======================  =======  ==============================================

Test access port
--------------------------------

The TAP follows the IEEE 1149.1 state machine on tck, tms, tdi and tdo. The
instruction register has 4 bits and captures 0101. After trst_n or five tck
cycles with tms at 1, the TAP is in Test-Logic-Reset and the instruction is
IDCODE. The design has no boundary-scan register, so EXTEST and SAMPLE are not
provided.

===========  ======  ====  =======================================================
Instruction  Code    Bits  Data register
===========  ======  ====  =======================================================
IDCODE       0001    32    captures the product's IDCODE (see Revisions)
MBIST        1000    8     capture: [0] busy, [1] done, [2] fail, [3] ring fail,
                           [7:4] fail of partitions 3 to 0; update: [0] = 1 starts
STATUS       1001    16    captures STATUS
BYPASS       1111    1     captures 0
other codes          1     as BYPASS
===========  ======  ====  =======================================================

Memory BIST
-----------

An update of the MBIST register with bit 0 at 1 starts a BIST run, unless one
is in progress. The run opens all clock gates, halts the packet parser and the
sequencer between transfers, waits until the partition pipelines are empty,
and then tests all SRAMs at once (16 in the 12-angle product, 20 in the
derivative) through their BIST ports with March C-
(up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0) on all-zero and
all-one words. The engines keep memory enables low in the cycle before and the
cycle after every change of A_BIST_EN, as the SRAM datasheet requires.

The ring SRAMs' 2,048 words set the length of a run in both products: 10 x
2,048 March cycles, plus 50 to 52 cycles to take the request, halt, drain and
report. With tck at 20 MHz, done rises 20,530 to 20,532 core_clk cycles after
the rising edge of tck that enters Update-DR, and the MBIST register captures
it within two further tck cycles. Every BIST run of the RTL bench that ended
without scan_mode raised during it (runs bist, config, reset_core and
reset_tap of both products) fell within this range.

When the run ends, busy falls, and done and fail hold the result until the
next start or a core reset. The run has overwritten the ring and the angle
rows, so the ring is emptied (no slot held, the next view goes to slot 0).
The parser and sequencer then go on where they stopped. A pass that was in
progress completes with its full number of words, but their values are
undefined.

A VIEW packet whose header the parser took before the halt is lost with the
ring, and no STATUS bit shows it. A VIEW packet still waiting at its header
goes to slot 0. A pass pending at the start runs after the run, and any
release after the run frees only views committed after it. To know the
slots, stop the link between packets before the start and keep it idle until
done reads 1. Every view sent before the start is then lost.

A core reset during a run stops it at once. The memory enables and
A_BIST_EN then fall together, which breaks the datasheet's one-cycle rule,
so the contents of every SRAM are undefined after such a reset. The reset
also empties the ring and ends every pass (see Resets).

Resets
------

Each reset is asserted asynchronously and released through its own
synchronizer. While a reset is asserted or being released, the ports in its
domain accept and offer nothing.

=============  ==============================================================================
Reset          Effect
=============  ==============================================================================
core_rst_n     Resets the core domain: registers, ring bookkeeping, passes, STATUS and BIST
               result. Both sides of the view FIFO are flushed. view_tready, img_in_tready
               and img_out_tvalid are 0 until the reset has ended in both the core and the
               view domain. Words in the image FIFOs are lost.
view_rst_n     Resets the view receiver and flushes both sides of the view FIFO. view_tready
               is 0 until both domains are out of reset. Registers, the ring and passes in
               the core domain are kept.
trst_n         Resets the TAP only. A BIST run in progress goes on, and its result can be
               read afterwards. The TAP follows tms from the third rising edge of tck
               after trst_n has risen.
=============  ==============================================================================

After a core or view reset, power-on included, the parser discards words up
to the next tlast, because it cannot know whether the reset cut a packet.
Discarded words never set STATUS.bad_packet. The sender must therefore hold
view_tvalid at 0 while core_rst_n or view_rst_n is low, so that it can
withdraw a word that the reset left untaken. After the reset it completes the
packet that the reset cut, if any, and then sends one NULL packet before
other traffic. Either that NULL packet or the rest of the cut packet ends the
discarding, and the NULL packet is otherwise ignored. A VIEW packet cut by a
reset commits no slot.

Where requests meet
-------------------

=====================================  ==================================================
Requests                               Outcome
=====================================  ==================================================
Ring read (reload) and view write      The reload reads; the view's sample words wait.
View header and a full ring            The header waits until a reload releases slots.
Shadow-set write and a pending pass    The write waits until the pass has started.
Table write and a pending pass or a    The write waits until no pass is pending and no
running reload                         reload runs, and sets STATUS.table_write_held.
PASS and a pending pass                The PASS packet waits.
BIST start and functional traffic      BIST waits until the parser and sequencer have
                                       halted; traffic waits until BIST ends.
BIST start during a BIST run           Ignored.
Core or view reset and a transfer      The transfer is lost; see Resets.
in flight
img_in word and a full input FIFO      img_in_tready is 0.
=====================================  ==================================================

Power states
------------

The core root clock gate opens on a view word, an img_in or img_out word
being offered (tvalid at either image port, or a word in an image FIFO), a
pending or running pass, or a BIST request, and closes after 16 core_clk
cycles without any of them. While it is closed only a few always-on registers
are clocked. The view-domain gate opens on view_tvalid and closes after 16
idle view_clk cycles. The first word offered after an idle time is accepted
within 4 cycles of its clock. Each partition's clock runs only while it is
enabled in the active set and a pass runs, and for configuration writes, the
copy at a pass start and BIST.

Products and revisions
----------------------

The IDCODE tells the products and their revisions apart. Its part number,
bits [27:12], names the product: 0xB9C0 for the 12-angle product and 0xB9C1
for the 16-angle derivative. Its version, bits [31:28], names the revision of
one product. Read the part number first, and compare the version only within
one part number. The manufacturer field, bits [11:1], and bit 0 are the same
in both.

==========  ===========  =======  ==========================================
IDCODE      Part number  Version  Product and revision
==========  ===========  =======  ==========================================
0x1B9C0A6B  0xB9C0       1        12-angle product, release 1.4
0x2B9C0A6B  0xB9C0       2        12-angle product, release 1.5 and later
0x1B9C1A6B  0xB9C1       1        16-angle derivative, release 2.0
==========  ===========  =======  ==========================================

The derivative has release 1.5's revision of the 12-angle product from its
start. Release 1.5 is a metal-only revision of ``zbp_top``: the partition and
the base layers of release 1.4 are unchanged.

=========================  ====================================  ====================================
Item                       Release 1.4                           Release 1.5
=========================  ====================================  ====================================
IDCODE                     0x1B9C0A6B (version 1)                0x2B9C0A6B (version 2)
Table write while a pass   dropped; the link does not stall      held; the link stalls until no pass
is pending or a reload                                           is pending and no reload runs, then
runs                                                             written
STATUS bit 1               table_write_dropped: a table write    table_write_held: a table write had
                           was dropped                           to wait
=========================  ====================================  ====================================

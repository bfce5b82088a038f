.. ==========================================================================
.. interface.rst : ports, registers and transfer rules
.. ==========================================================================

==============================
Fortepiano-CDEQ interface
==============================

1 Top ports
===========

The ports of ``cdeq_top`` are listed in the following table. Budgets count
from the mean clock arrival at the port registers.

=================  ===  =====  ===========  =============================  ==========
Port               Dir  Width  Clock        Budget                         Edge
=================  ===  =====  ===========  =============================  ==========
``clk``            in   1                                                  south
``rst_n``          in   1      async        0.444 ns                       south
``in_valid``       in   1      ``clk``      input 0.355 ns                 west
``in_data``        in   192    ``clk``      input 0.355 ns                 west
``in_ready``       out  1      ``clk``      output 0.355 ns                west
``out_valid``      out  1      ``clk``      output 0.400 ns                east
``out_data``       out  128    ``clk``      output 0.400 ns                east
``out_ready``      in   1      ``clk``      input 0.400 ns                 east
``cfg_clk``        in   1                                                  south
``cfg_rst_n``      in   1      async        0.444 ns                       south
``cfg_valid``      in   1      ``cfg_clk``  input 1.0 ns                   south
``cfg_data``       in   32     ``cfg_clk``  input 1.0 ns                   south
``cfg_ready``      out  1      ``cfg_clk``  output 1.0 ns                  south
``scan_en``        in   1                   3.0 ns in ``shift``            north
``scan_in``        in   12                  3.0 ns in ``shift``            north
``scan_out``       out  12                  3.0 ns in ``shift``            north
=================  ===  =====  ===========  =============================  ==========

External drivers are BUFx2_ASAP7_75t_R, and loads are 5 fF, or 10 fF on the
symbol port. In ``func`` the scan and reset ports are budgeted at 0.444 ns.

1.1 Sample port
---------------

A beat is taken in every cycle in which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` is a register. Beat ``b`` (0 to 127) of a segment
carries samples ``8b`` to ``8b + 7``, sample ``8b + i`` in
``in_data[24i +: 24]`` with the fields of the following table.

=========  ===========
Bits       Field
=========  ===========
5:0        X I
11:6       X Q
17:12      Y I
23:18      Y Q
=========  ===========

``in_valid`` may fall and rise at any time, and a beat offered while
``in_ready`` is low is simply held by the sender. In steady state with
``in_valid`` high and ``out_ready`` high, a segment takes exactly
``128 + T + 3`` cycles (144 at T = 13).

1.2 Symbol port
---------------

A beat leaves in every cycle in which ``out_valid`` and ``out_ready`` are both
high. ``out_valid`` is a register, and ``out_data`` does not change while
``out_valid`` is high and ``out_ready`` is low. Once high, ``out_valid``
stays high until the beat leaves, except in a core reset. Beat ``q`` (0 to
127) of a segment carries symbols ``4q`` to ``4q + 3``, symbol ``4q + i`` in
``out_data[32i +: 32]`` with the fields of the following table.

=========  ===========
Bits       Field
=========  ===========
7:0        X I
15:8       X Q
23:16      Y I
31:24      Y Q
=========  ===========

Symbol ``n`` of segment ``k`` comes from tile ``floor(n / 64)`` and is its
symbol ``n mod 64``, whose X value ends its window at stream sample
``1024k + 2n`` and whose Y value at the next sample. Segments leave in
order, starting with segment 0 after reset. Only valid segments leave the
block. A segment is processed while the next segment is loaded, so its last
beat leaves only after the next segment's 128 input beats have been taken.
A sender that ends a stream appends one segment of padding.

1.3 Configuration port
----------------------

A word is taken in every ``cfg_clk`` cycle in which ``cfg_valid`` and
``cfg_ready`` are both high. A packet is one header word followed by N data
words (N = 1 to 8), with the fields of the following table.

=========  ===========  ===================================================
Word       Bits         Field
=========  ===========  ===================================================
header     31           1
header     10:8         N - 1
header     7:0          address of the first register
header     30:11        reserved, write 0
data       31           0
data       30:0         register value, low bits first
=========  ===========  ===================================================

Data word ``i`` (0 to N - 1) writes the register at address + i. A packet is
applied only when all its words have been taken, all its registers in the
same cycle. A header that arrives before a packet is complete drops that
packet and starts a new one. Data words outside a packet are discarded.
Writes to addresses outside the register map are discarded. The address
does not wrap, and a word past 0xFF is discarded.

The core takes a packet's last word within 40 ``clk`` cycles after the port
accepts it, when no earlier packet and no restart is waiting (section 2). A
packet that the core has taken takes effect at the first segment boundary
after that, in every tile at once. A segment boundary is the first step of a
period, and the settings then apply to the segment that period processes,
which is the segment whose load the boundary ends. So, unless a restart is
waiting, a packet that is complete while the load of segment k is still
unfinished (in particular while the stream is parked with ``in_valid`` low)
applies from segment k on.

2 Configuration registers
=========================

The registers are listed in the following table. All are written by packets
and none can be read back.

=========  ===============  =====  ==========  =========================================
Address    Name             Bits   Default     Function
=========  ===============  =====  ==========  =========================================
0x00+m     ``CD_COEF``\ m   16     see text    CD coefficient m: 7:0 I, 15:8 Q
0x08       ``CD_MASK``      6      0           bit m masks CD pair m
0x10+i     ``INIT_TAP``\ i  20     see text    initial butterfly tap i: 9:0 I, 19:10 Q
0x30       ``ADAPT_CTRL``   9      0x016       3:0 MU, 4 ADAPT_EN, 8 RESTART
0x31       ``CMA_RADIUS``   16     3379        R of the CMA error
0x32       ``DD_SEGMENTS``  16     16          valid segments in CMA mode after a restart
=========  ===============  =====  ==========  =========================================

Data bits above a register's width, and bits 7:5 of ``ADAPT_CTRL``, are
ignored.

``CD_COEF``\ m exists for m = 0 to (T - 1) / 2. Its default is 0, except
the centre coefficient (m = (T - 1) / 2), which is 127 (I) and 0 (Q).
Mask bits at and above (T - 1) / 2 are ignored.

``INIT_TAP``\ i holds tap ``k`` of input polarization ``p`` of row ``r`` at
``i = 10r + 5p + k``. Its default is 0, except ``i = 2`` (row X, input X,
k = 2) and ``i = 18`` (row Y, input Y, k = 3), which are 256 (I) and 0 (Q).
Row Y's window ends one sample after row X's, so both default taps take X
and Y from the same stream sample.

``RESTART`` is a command. Writing it as 1 restarts adaptation at the
segment to which the packet applies (section 3.7 of the specification). It
is not stored, and ``MU`` and ``ADAPT_EN`` take the values written with it.

From the boundary at which a restart applies until the first gradient of its
segment, the core takes no packet. Packets taken before that boundary apply
with the restart, so the initial taps that a restart loads are always those
of its own boundary. That gradient reaches the eight-tile sum with beat 18
of the next segment's load, and the core takes packets again once beat 19
has been taken, the step in which row Y loads. Until then the parser holds
at most one packet and the port's FIFO 8 more words, and once the FIFO is
full the port holds ``cfg_ready`` low. A stream parked before that beat
therefore keeps ``cfg_ready`` low for as long as it is parked.

A new ``DD_SEGMENTS`` value is compared with the running segment index from
the boundary at which it applies, so it can move the switch to
decision-directed mode without a restart.

3 Resets
========

Each reset input is synchronized in its own domain and takes effect at the
second rising edge of its clock after it falls. ``rst_n`` must stay low for
at least 6 ``cfg_clk`` cycles (12 ns) and ``cfg_rst_n`` for at least 2
``cfg_clk`` cycles. From the time a reset takes effect until the second
rising edge after it rises, the following table holds.

==================  ===================================  =====================================
Port                Core reset (``rst_n`` low)           Configuration reset (``cfg_rst_n`` low)
==================  ===================================  =====================================
``in_ready``        low                                  unaffected
``out_valid``       low                                  unaffected
``cfg_ready``       low within 5 ``cfg_clk`` cycles      low
==================  ===================================  =====================================

After a core reset the block starts again as after power-up: segment 0
follows, with zero history, default registers and the default initial taps.
Output beats still held in the reorder buffer are lost. After either reset,
``cfg_ready`` rises again within 16 ``cfg_clk`` cycles of the later of the two
reset releases, and a packet may begin in the first cycle in which it is
high.

A core reset drops every packet not yet applied, and words accepted before
``cfg_ready`` fell during a core reset are discarded. A configuration reset
drops whole every packet that the port had not accepted whole when the reset
took effect. A packet accepted whole by then, at that ``cfg_clk`` edge
included, may still be applied.

The minimum width of ``rst_n`` makes ``cfg_ready`` fall before ``rst_n``
rises, so every word accepted after a core reset is kept and applied. The
core raises its clear request at most 4 ``clk`` cycles after the reset takes
effect, and the request reaches ``cfg_ready`` within 3 ``cfg_clk`` edges,
which is 11.3 ns after the fall of ``rst_n`` at most. After a shorter pulse
a packet that starts as ``rst_n`` rises can be accepted and then cleared
without any indication.

4 Ordering where requests meet
==============================

The outcome where two events meet on one resource is given in the following
table.

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
Packet complete in the same cycle as a boundary    applies at the next boundary
Several packets complete between two boundaries    all apply at the next boundary, later writes win
Packet writes a tap-related register while         ``INIT_TAP`` changes only the next restart, the
adaptation runs                                    running accumulators are not touched
Configuration change meets a gradient in flight    gradients of the previous segment use the old
                                                   ``MU`` and ``ADAPT_EN``, whatever their arrival
Restart meets a gradient in flight                 the previous segment's late gradients are added
                                                   before the restart, the new segment's first
                                                   gradient is added to the initial taps
Reorder read meets a write to the same half        cannot happen: a half is written only after its
                                                   last beat has been read, or steps are withheld
Corner-turn read meets a write to the same word    cannot happen: overlap reads of a half precede
                                                   the writes of the next segment to it
Packet meets a reset                               see section 3
Core reset meets output beats in the reorder       beats not yet taken are lost
=================================================  ==================================================

5 Tile ports
============

The ports of ``cdeq_tile`` are listed in the following table. Every output is
driven by a register, and every input except ``run`` goes to a register
close to its pin. The budgets count from the mean clock arrival at the tile's
port registers and are derived from the top's plan (section 7 of the
specification).

==================  ===  =======  =============================================  ===========
Port                Dir  Width    Function                                       Budget
==================  ===  =======  =============================================  ===========
``clk``             in   1        core clock
``rst``             in   1        synchronous reset, active high                 input 0.30
``run``             in   1        global enable                                  input 0.35
``smp_data``        in   24       window sample, fields as on ``in_data``        input 0.30
``smp_valid``       in   1        sample in the new region of a valid segment    input 0.30
``smp_first``       in   1        first sample of a period (j = 0)               input 0.30
``cd_coef``         in   8(T+1)   CD coefficients, m at ``[16m +: 16]``          input 0.30
``cd_mask``         in   (T-1)/2  CD pair mask                                   input 0.30
``cd_apply``        in   1        load ``cd_coef`` and ``cd_mask`` with          input 0.30
                                  ``smp_first``
``ctl_mode``        in   1        0 CMA, 1 decision-directed                     input 0.30
``ctl_radius``      in   16       CMA radius R                                   input 0.30
``tap_data``        in   200      taps of the row in use, term 5p + k at         input 0.60
                                  ``[20(5p+k) +: 20]``, 9:0 I, 19:10 Q
``grad_data``       out  200      gradient term 5p + k at ``[20(5p+k) +: 20]``,  output 0.35
                                  9:0 I, 19:10 Q
``grad_row``        out  1        0 row X, 1 row Y                               output 0.35
``grad_valid``      out  1        gradient of a valid output                     output 0.35
``sym_data``        out  16       soft output, 7:0 I, 15:8 Q                     output 0.30
``sym_valid``       out  1        valid output                                   output 0.30
``scan_en``         in   1        scan shift enable
``scan_in``         in   4        scan chain inputs
``scan_out``        out  4        scan chain outputs
==================  ===  =======  =============================================  ===========

The tile loads ``cd_coef`` and ``cd_mask`` in the step in which ``smp_first``
and ``cd_apply`` are both high at its pins, and it loads ``ctl_mode`` and
``ctl_radius`` into the slicer when that period's first sample reaches it.
The top changes ``cd_``, ``ctl_`` and ``cd_apply`` only at a segment boundary.
The tile's tap input register takes ``tap_data`` in every step, and the
multipliers use it in the next step with the window of that step's row.
``tap_data`` therefore carries one row, which the top selects. It is row Y in
the first step after a reset and row X in the third step after a step in
which ``smp_first`` is high and ``rst`` low. Otherwise the row changes from
one step to the next. Steps withheld (``run`` low) do not count, and a reset
within those three steps cancels the ``smp_first``. A valid output's ``sym_valid`` and
``grad_valid`` are high, X rows come first, and the two rows alternate.

At the top, tile ``t`` receives window sample ``j`` of its region in the
same step in every tile, and ``scan_in[t]`` enters tile ``t``'s chains 0 to 3
in series, which leave on ``scan_out[t]``. Chains 8 to 10 are the top's own
``clk`` chains and chain 11 its ``cfg_clk`` chain.

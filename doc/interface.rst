.. ============================================================================
.. interface.rst : ports, registers, operations and results
.. ============================================================================

================================
Rayong-IRC cluster interface
================================

1. Overview
===========

The cluster (``irc_cluster``) runs the refinement loop of a dense solve. It takes
panels of the system matrix on a 256-bit valid/ready stream, sends results on a
128-bit valid/ready stream and is configured over a daisy-chained register ring.
The controller runs one operation at a time. An operation is described by
registers and started by a write of the ``OP`` register.

The core runs on ``clk`` (1.15 GHz, 869.5 ps). The ring runs on ``ring_clk``
(250 MHz), which is asynchronous to ``clk``. Each domain has its own active-low
reset. The handshake between the two domains holds at any ratio of the two
clock frequencies, and no rule below depends on one.

2. Ports
========

2.1 Cluster ports
-----------------

The cluster's ports are listed below. Every output comes from a register.

====================  =====  =====  ==================================================
Port                  Dir    Width  Use
====================  =====  =====  ==================================================
``clk``               in     1      core clock
``rst_n``             in     1      core reset, active low, asynchronous assertion
``ring_clk``          in     1      ring clock
``ring_rst_n``        in     1      ring reset, active low, asynchronous assertion
``pnl_valid``         in     1      panel stream beat valid
``pnl_ready``         out    1      panel stream beat accepted when both are high
``pnl_data``          in     256    panel stream data
``pnl_last``          in     1      final beat of the operation's stream
``res_valid``         out    1      result stream beat valid
``res_ready``         in     1      result stream beat taken when both are high
``res_data``          out    128    result stream data, four 32-bit lanes
``res_keep``          out    4      lane ``t`` holds data when bit ``t`` is set
``res_last``          out    1      beat with the operation's final result
``ring_in_valid``     in     1      ring flit valid, from the previous cluster
``ring_in_sof``       in     1      ring start of frame
``ring_in_data``      in     16     ring flit
``ring_out_valid``    out    1      ring flit valid, to the next cluster
``ring_out_sof``      out    1      ring start of frame
``ring_out_data``     out    16     ring flit
``scan_en``           in     1      scan shift enable and clock-gate test enable
``test_mode``         in     1      bypasses both reset synchronizers
``scan_in``           in     36     scan chain inputs
``scan_out``          out    36     scan chain outputs
====================  =====  =====  ==================================================

A beat or flit is a cycle in which the valid signal is high (and, on the two
streams, the ready signal is high too). On the panel stream a beat that has not
been taken may be withdrawn or changed. A result beat holds ``res_data``,
``res_keep`` and ``res_last`` until it is taken. Word ``k`` of a bus of
``W``-bit words occupies bits ``[W*k+W-1 : W*k]``.

2.2 Tile ports
--------------

Each tile (``irc_tile``) is hardened once and placed four times. All its inputs
are registered at the port and all its outputs come from registers. The tile's
ports are listed below.

================  =====  =====  ======================================================
Port              Dir    Width  Use
================  =====  =====  ======================================================
``clk``           in     1      core clock
``rst_n``         in     1      synchronous reset from the top, active low
``scan_en``       in     1      shift enable, clock-gate test enable
``scan_in``       in     8      scan chain inputs
``scan_out``      out    8      scan chain outputs
``cmd_valid``     in     1      start an operation (one-cycle pulse)
``cmd_op``        in     2      1 = PANEL32, 2 = RESID, held during the operation
``cmd_panels``    in     8      panels per tile minus one, held
``cmd_passes``    in     4      passes per panel minus one, held
``cmd_credits``   in     6      result credits of the operation, held
``pw_valid``      in     1      panel-bus beat for this tile
``pw_kind``       in     1      0 = panel row, 1 = b-copy beat
``pw_row``        in     8      panel row, or first tile row of a b-copy beat
``pw_data``       in     256    beat data
``bc_valid``      in     1      broadcast beat for this tile
``bc_slot``       in     1      0 = first half of a vector, 1 = second half
``bc_data``       in     128    four FP32 words (PANEL32) or two FP64 words (RESID)
``rs_credit``     in     1      one result FIFO entry of this tile freed
``rs_valid``      out    1      result beat
``rs_data``       out    128    one FP32 result in bits 31:0, or two FP64 words
``rs_last``       out    1      with the tile's final result
``rs_vreq``       out    1      vector request
``rs_vreq_tag``   out    8      pass number (PANEL32) or panel number (RESID)
``rs_buf_free``   out    1      one panel buffer released
``rs_done``       out    1      final result issued and last write done
``rs_norm``       out    63     tile max-norm, valid with ``rs_done`` in RESID
``rs_flags``      out    4      sticky FMA flags, valid with ``rs_done``
================  =====  =====  ======================================================

3. Arithmetic
=============

3.1 Formats
-----------

FP32 and FP64 are IEEE 754 binary32 and binary64. Every operation rounds to
nearest, ties to even, and handles subnormal inputs and results. A NaN result is
always the canonical NaN, ``0x7FF8000000000000`` in FP64 and ``0x7FC00000`` in
FP32. No payload is propagated.

3.2 FP64 fused multiply-add
---------------------------

The residual pass computes ``r_new = fma(-A, x, r)``, that is ``r - A*x`` with a
single rounding. The special cases follow IEEE 754-2008:

* a NaN operand gives NaN, and the invalid flag is raised when an operand is a
  signalling NaN;
* ``0 * inf`` gives NaN and raises invalid;
* an infinite product added to an infinite addend of the other sign gives NaN and
  raises invalid;
* an exact zero result is ``+0``, except that it is ``-0`` when the product
  ``-A*x`` and the addend are both ``-0``;
* overflow gives infinity and raises overflow and inexact;
* underflow is raised when the result is tiny after rounding and inexact.
  Tininess is judged on the value rounded to 53 bits as if the exponent range
  had no lower limit, so a result that reaches ``2^-1022`` only through the
  subnormal rounding step still raises underflow;
* a quiet NaN operand takes precedence, so ``0 * inf`` with a quiet NaN addend
  gives NaN without invalid.

The flags are ``{invalid, overflow, underflow, inexact}``, bit 3 to bit 0. The
FP64 adder of the update operation computes ``a + b`` under the same rules.

3.3 FP32 fused reduction
------------------------

A panel pass computes ``y = sum over k < 8 of P[k] * v[k]`` in a fixed window and
rounds once. The window is defined below, and the reference model follows it bit
for bit.

1. Each product is ``(-1)^s * m * 2^e``. ``m`` is the exact 48-bit product of the
   two 24-bit significands (hidden bit 0 for a subnormal, whose exponent is taken
   as ``1 - 127``), and ``e`` is the sum of the unbiased exponents minus 46. A
   product with a zero operand is left out, also from the maximum exponent.
2. ``E`` is the largest ``e`` of the remaining products. Each product is aligned
   to ``E`` with three guard bits: ``t = floor(m * 2^(e - E + 3))``. If any bit was
   shifted out, bit 0 of ``t`` is set to 1 (jammed sticky). ``t`` fits in 51 bits.
3. ``S`` is the exact signed sum of the aligned terms.
4. ``y`` is ``S * 2^(E - 3)`` rounded to binary32, with subnormal results and
   overflow to infinity. ``S = 0``, or no product left, gives ``+0``. A non-zero
   ``S`` that rounds to zero gives a zero with the sign of ``S``.
5. If any operand is NaN, a product is ``0 * inf``, or infinite products of both
   signs occur, ``y`` is NaN. Otherwise an infinite product gives infinity of its
   sign.

Note that the window is not an exact sum. Products ``2^20``, ``-2^20`` and
``2^-40`` give ``S = 1`` and ``y = 2^(E-3)``, because the small term lies wholly
below the window and survives only as its sticky bit. PANEL32 reports no flags.

3.4 FP64 to FP32 conversion
---------------------------

Vector words of a panel pass are rounded from FP64 to FP32 at the broadcast, to
nearest even, with subnormal results and overflow to infinity. Signs are kept
(also of zero), and NaN becomes ``0x7FC00000``. No flags are reported.

3.5 Magnitude order
-------------------

The max-norm compares ``|r|`` as bits 62:0 of the word, taken as an unsigned
integer. NaN therefore ranks above infinity, and infinity above every finite
value.

4. Operations
=============

The controller runs one operation at a time. The operation codes are listed
below.

====  ===========  ===================================================
Code  Name         Work
====  ===========  ===================================================
1     PANEL32      FP32 panel passes, one row a cycle in every tile
2     RESID        FP64 residual ``r = b - A x`` over each tile's rows
3     LOAD         vector words into the x store, the b store, or both b copies
4     UPDATE       ``x = x + d`` in FP64
====  ===========  ===================================================

Because operations run one at a time, a vector load or an update never meets a
broadcast read of the same store, and a tile's b copy is never written while a
residual pass reads it.

4.1 PANEL32
-----------

``PANEL_CFG`` gives the panels per tile (``PANELS``), the passes per panel
(``PASSES``), the vector store (``VSRC``) and the vector base (``VBASE``, a
multiple of 8). The stream carries ``4 * PANELS`` panels of 256 beats in fill
order: panel 0 of tiles 0, 1, 2 and 3, then panel 1 of each, and so on. Beat
``r`` of a panel is row ``r`` and carries ``P[r][k]`` as FP32 word ``k``.

For every panel, pass ``q`` (0 to ``PASSES - 1``) uses the vector
``v[k] = fp32(S[(VBASE + 8q + k) mod 1024])``, where ``S`` is the x or b store,
and produces ``y[r] = dot32(P[r][0..7], v[0..7])`` for rows 0 to 255 in order.

Lane ``t`` of the result stream carries tile ``t``'s results in the order panel,
pass, row. The four lanes are independent queues. A beat carries the head of
every lane that has one, with ``res_keep`` marking them, and ``res_last`` is set
on the beat that carries the operation's final result.

With the stream never idle, four passes per panel and ``res_ready`` high, every
tile issues one row every cycle after its first panel is filled. Four passes take
1,024 cycles, the time the stream needs to fill the other three tiles and the
tile's own shadow buffer, so the cluster sustains 32 FP32 products a cycle.
Buffer swaps and pass changes cost no cycle. With fewer than four passes the
stream is the limit.

4.2 RESID
---------

``PANEL_CFG`` gives ``PANELS``. The matrix has ``N = 4 * PANELS`` columns (at
most 1,024), and tile ``t`` owns rows ``256t`` to ``256t + 255``. The stream
carries the panels in fill order. Beat ``r`` of panel ``p`` of tile ``t``
carries ``A[256t + r][4p + c]`` as FP64 word ``c``.

Each tile has two FP64 lanes, and lane ``k`` owns tile rows ``128k`` to
``128k + 127``. Column ``j`` updates every row, ``r_i = fma(-A[i][j], x[j],
r_i)``, and column 0 starts from the tile's b copy instead of ``r``. The last
column sends ``r_i`` to the result stream and to the max-norm and writes nothing
back.

Each tile sends 128 beats. Beat ``i`` carries tile row ``i`` in bits 63:0 and
tile row ``128 + i`` in bits 127:64, with ``res_keep = 1111``. All beats of tile
0 come first, then those of tiles 1, 2 and 3, and ``res_last`` is set on the
final beat of tile 3. The order does not depend on when the tiles finish.

At the end ``NORM`` holds the largest ``|r|`` of all 1,024 rows (sign bit 0),
and ``STATUS.converged`` is set when ``NORM`` is at most ``THRESH[62:0]`` and
its exponent is not all ones. The FMA flags of all rows are ORed into
``STATUS.flags``.

The residual rate is ``fp64_fmas_per_cycle = 1024 * N / T``, where ``T`` is the
number of cycles from the first accepted panel beat to the ``res_last`` beat,
both included. Each FP64 panel is used once, so the stream limits this to 4.

4.3 LOAD
--------

``LOAD_CFG`` gives the target (``TARGET``), the beat count (``BEATS``) and the
first word index (``BASE``, a multiple of 4). Beat ``n`` carries words
``BASE + 4n`` to ``BASE + 4n + 3`` (indices modulo 1,024) as FP64 words 0 to 3.
The targets are listed below.

======  ==============================  ===========================
TARGET  Written                         Rate
======  ==============================  ===========================
0       x store                         one beat a cycle
1       b store                         one beat a cycle
2       b store and the tiles' b        one beat every two cycles
        copies (word ``g`` to tile
        ``g / 256``, row ``g mod
        256``)
3       none: the ``OP`` write ends
        with ERR
======  ==============================  ===========================

Only target 2 changes the tiles' b copies. A solve vector loaded into the b store
alone therefore leaves the next residual pass unchanged.

4.4 UPDATE
----------

UPDATE uses ``BEATS`` and ``BASE`` of ``LOAD_CFG`` (``TARGET`` is ignored). Beat
``n`` carries ``d[BASE + 4n]`` to ``d[BASE + 4n + 3]``, and each word becomes
``x[g] = x[g] + d[g]`` in FP64. A free-running two-cycle phase paces the
operation. A beat enters the adders only in phase 0, both x macros are read in
phase 0 and written back in phase 1, so reads and write-backs never meet on one macro,
whatever the gaps in the stream. The peak rate is one beat every two cycles. The
adders' flags are ORed into ``STATUS.flags``.

4.5 Stream rules
----------------

``pnl_ready`` is low unless a running operation can take the next beat, and is
low during a core reset. Beats offered at other times are not taken.
``pnl_last`` must be high exactly on the operation's final beat. If it is high
earlier, or low on the final beat, ``STATUS.framing`` is set. The beat count
alone decides where the operation ends.

``res_valid`` is low during a core reset and whenever nothing is queued. The
result FIFO holds 32 entries. Each tile gets 32 credits in PANEL32 (its lane)
and 8 in RESID (a quarter of the entries), so the credits in flight never exceed
the FIFO's depth, and a tile stops issuing when its credits run out. In PANEL32
with more than two panels a tile, the host must take results while it sends
the stream, because a tile frees a panel buffer only when the panel's passes
have issued, and issue stops when its result credits run out.

4.6 Shared resources
--------------------

Requests that can meet on one address or resource, and their outcome, are
listed below.

==================================  ============================================
Requests                            Outcome
==================================  ============================================
panel fill and pass reads           A fill writes only a tile's shadow buffer,
                                    and passes read only the active one, so
                                    they never share a macro. A fill waits
                                    until the tile has a free buffer.
residual read and write-back        They fall on the two macros of a lane by
                                    row bit 0 while issue runs. Issue resumes
                                    after a gap, and the last column starts,
                                    only once the write-backs have drained, so
                                    the two never meet on one macro.
x update and broadcast reads        Operations run one at a time, so they
                                    never meet. Inside UPDATE, reads fall in
                                    phase 0 and write-backs in phase 1.
vector load and residual pass       Only LOAD with target 2 writes the tiles'
                                    b copies, and it never runs during RESID.
ring access and core reset          The core decides each access once, as it
                                    takes it. Taken in reset, the access ends
                                    with ERR and no effect, and otherwise
                                    normally with its effect (section 6).
ring write and a running operation  A write to ``OP`` or to a configuration
                                    register ends with ERR and no effect.
==================================  ============================================

4.7 Throughput
--------------

A throughput figure is the work of one operation divided by a number of ``clk``
cycles, counted at the cluster ports with both ends of the window included.
The figures that the testbench prints are listed below. A run fails when its
figure falls below the required value.

=================================  ============================  ==============================  ========  ========
Figure                             Work                          Cycles                          Required  Run
=================================  ============================  ==============================  ========  ========
``fp32_products_per_cycle``        8 products for each result    first to last result beat with  32        workload
                                   carried in the window         ``res_keep = 1111``
``fp64_fmas_per_cycle``            ``1024 * N`` FMAs, ``N = 8``  first accepted panel beat to    none      resid
                                                                 the ``res_last`` beat
``fp64_sustained_fmas_per_cycle``  ``1024 * N`` FMAs,            as for ``fp64_fmas_per_cycle``  3.8       resid
                                   ``N = 128``
=================================  ============================  ==============================  ========  ========

The FP32 window starts once every lane carries results and ends with the last
beat that carries all four, so the fill of the first panels and the drain of
the last are left out. With the stream never idle, the residual window holds
the ``256 * N`` stream beats, followed by the sweep of the last panels and the
drain of their results. In bench run resid that tail is 884 cycles at both
values of ``N`` (2,932 and 33,652 cycles in all). The stream limits both
residual figures to 4, and the sustained pass needs ``N`` of at least 68 to
stay above 3.8.

RESID cannot show the tiles' FP64 issue peak of 8 FMAs a cycle (two in each
tile). A tile sweeps the 1,024 FMAs of a panel in 512 cycles and is given a new
panel every 1,024 cycles, so no more than two tiles issue at a time.

The tile testbench measures the issue rate at the ports of one tile, where a
panel can be written as soon as the tile frees a buffer. Every port is sampled
at the rising edge of ``clk``, as the tile's port registers take it, and both
ends of the window are included. The figure is listed below.

============================  ====================  =====================================  ========  =========
Figure                        Work                  Cycles                                 Required  Run
============================  ====================  =====================================  ========  =========
``tile_fp64_fmas_per_cycle``  ``1024 * P`` FMAs,    first cycle after the ``cmd_valid``    1.95      tile_rate
                              ``P = 24`` panels     pulse, the last row of panel 0 and
                                                    the second half of vector 0 have all
                                                    been taken, to the ``rs_buf_free``
                                                    pulse that releases panel ``P - 1``
============================  ====================  =====================================  ========  =========

In bench run tile_rate every panel is written as soon as a buffer is free, and
vectors and credits are returned at once. Each panel then takes 512 cycles, and
the window holds 183 cycles more than ``512 * P`` (12,471 cycles in all). Three
of them fall in the first panel and 180 in the last, whose last column waits for
the write-backs to drain and then issues at the pace of its eight result
credits. The figure is 1.971, and ``P`` must be at least 14 to stay above 1.95.

The cluster's FP64 issue rate is four times the tile's, the required 8 FMAs a
cycle, while all four tiles hold resident panels. The cluster's panel stream
fills one tile at a time and does not sustain that state.

5. Registers
============

5.1 Ring frames
---------------

A frame is three flits. A flit is a ``ring_clk`` cycle with ``ring_in_valid``
high, and idle cycles may fall inside a frame. The first flit has ``sof`` set.
The flit layout is listed below.

=====  =======  ========================================================
Flit   Bits     Field
=====  =======  ========================================================
0      15       RESP, 0 in a request, 1 in a response
0      14       WRITE
0      13       ERR, 0 in a request
0      12:7     HOP, the number of clusters still to pass
0      6:0      ADDR, register word address
1      15:0     DATA[31:16]
2      15:0     DATA[15:0]
=====  =======  ========================================================

A request whose HOP is not zero is forwarded with HOP reduced by one. A response
is forwarded unchanged. Forwarding takes one ``ring_clk`` cycle, flit by flit,
and keeps idle cycles.

A request whose HOP is zero is taken by this cluster and not forwarded. When the
access is complete, the node sends a response with RESP set, WRITE and ADDR
copied, HOP zero, ERR, and DATA holding the read data or the written data. The
response goes out as three consecutive flits, starting in a cycle in which the
input is idle and no frame is being forwarded. The host keeps at most one
request in flight on the ring.

A frame is cut short when a new ``sof`` arrives before its third flit. The node
drops a cut frame that it was taking (no access is made). Flits of a forwarded
frame have already gone on, and the next node drops the frame in turn. Input
flits of the two cycles after the response starts are dropped, with the rest
of their frames, as is a request for this node whose first flit arrives while
it is still busy. Both set ``RING_STATUS.overrun``.

5.2 Register map
----------------

The registers are 32 bits wide. Fields not listed read as zero and are ignored
on a write. The map is listed below.

=====  ===============  ======  ======  =================================================
Addr   Name             Domain  Access  Fields
=====  ===============  ======  ======  =================================================
0x00   ``ID``           ring    RO      ``0x49524302`` (revision 2) or
                                        ``0x49524303`` (revision 3)
0x01   ``RING_STATUS``  ring    R/W1C   [0] overrun (sticky), [1] core in reset
0x10   ``OP``           core    RW      [2:0] operation code; a write starts it
0x11   ``STATUS``       core    RO      [0] busy, [1] converged, [2] framing,
                                        [7:4] flags (invalid, overflow, underflow, inexact)
0x12   ``PANEL_CFG``    core    RW      [7:0] PANELS-1, [11:8] PASSES-1, [12] VSRC,
                                        [25:16] VBASE (bits 18:16 read as zero)
0x13   ``LOAD_CFG``     core    RW      [1:0] TARGET, [15:8] BEATS-1,
                                        [25:16] BASE (bits 17:16 read as zero)
0x14   ``THRESH_HI``    core    RW      THRESH[63:32]
0x15   ``THRESH_LO``    core    RW      THRESH[31:0]
0x16   ``NORM_HI``      core    RO      NORM[63:32] of the last RESID that has ended,
                                        loaded as its busy falls
0x17   ``NORM_LO``      core    RO      NORM[31:0]
0x18   ``CYCLES``       core    RO      ``clk`` cycles of the current or last operation
=====  ===============  ======  ======  =================================================

Every register resets to zero, except ``ID``. ``RING_STATUS[1]`` is the core
reset as the node last sampled it. It is set within one ``clk`` cycle and three
``ring_clk`` cycles after ``rst_n`` falls, and cleared within four ``clk``
cycles and three ``ring_clk`` cycles after ``rst_n`` rises. It is status only,
and no access outcome depends on it. ``VSRC`` selects the x store (0)
or the b store (1). Reading ``OP`` returns the last accepted operation code.
Addresses 0x02 to 0x0F and 0x19 to 0x7F are not in the map.

The revision field, ``ID[7:0]``, identifies the register set. The revision of
each release is listed below.

========  ==============  =====================================================
Revision  ``ID``          Releases and levels
========  ==============  =====================================================
1         ``0x49524301``  1.0 and 1.0.1 (``irc_cluster``)
2         ``0x49524302``  1.1 (``irc_cluster_eco1``, 1.15 GHz) and 1.2
                          (``irc_cluster_1250``, 1.25 GHz)
3         ``0x49524303``  1.3 (``irc_cluster_1250_eco2``, 1.25 GHz)
========  ==============  =====================================================

Revision 1 has no ``CYCLES`` register, so an access to 0x18 ends with ERR
there. Revision 3 differs from revision 2 only in the limit of the ``CYCLES``
count (section 5.3).

5.3 Operation cycle count
-------------------------

``CYCLES`` gives the length of an operation in core cycles. It counts every
``clk`` cycle in which ``STATUS.busy`` is set, that is every cycle in which a
read of ``STATUS`` taken by the core would return busy. It is cleared at the
end of the cycle in which the core accepts an ``OP`` write, and busy is set two
cycles later, so the count starts from zero. It is incremented at the end
of every cycle in which busy is set, up to the limit given at the end of this
section, and holds its value once busy falls, until the next accepted ``OP``
write. An ``OP`` write that ends with ERR leaves it unchanged.

A read returns the count at the cycle in which the core takes the access,
which is the number of busy cycles before that cycle. Within the limit given
at the end of this section, reads during one operation therefore never
decrease, and every read after busy has fallen returns the operation's total.
A read and the end of the operation may fall in either order.

The relations below hold at the cluster's ports and serve to check the count
there.

* busy is set before the operation's first stream beat is accepted and stays
  set through its final stream beat (LOAD, UPDATE) or its ``res_last`` beat
  (PANEL32, RESID). ``CYCLES`` is therefore at least the number of ``clk``
  cycles from the first accepted beat to that final beat, both included.
* ``CYCLES`` is at most the number of ``clk`` cycles from the first flit of the
  ``OP`` write's request to the last flit of the response of a later ``STATUS``
  read that returns busy clear.
* With the stream offered before the ``OP`` write is accepted and without
  gaps, and with ``res_ready`` held high, ``CYCLES`` exceeds the window of
  the first relation by exactly the number of cycles listed below. The first beat is then accepted
  four cycles after the ``OP`` write, busy having been set two cycles after
  it, and busy falls a fixed number of cycles after the final beat. LOAD with
  target 2 takes its first three beats back to back and UPDATE its first two
  or three, as its phase falls, and both take the later ones every two cycles.
  The figure holds for three beats or more.

  ==============================  ======
  Operation                       Excess
  ==============================  ======
  PANEL32                         4
  RESID                           5
  LOAD, target 0 or 1             8
  LOAD, target 2, three beats     10
  or more
  UPDATE, three beats or more     15
  ==============================  ======

* Two PANEL32 operations with four passes that differ only in ``PANELS``,
  each with its stream offered before the ``OP`` write is accepted and without
  gaps, and with ``res_ready`` held high, differ in ``CYCLES`` by exactly
  1,024 cycles for each panel a tile. The sustained rate from ``CYCLES``,
  ``32768 * (PANELS_2 - PANELS_1) / (CYCLES_2 - CYCLES_1)`` products a cycle,
  is then 32, because fill and drain take the same cycles in both.

The counter is 32 bits wide. The longest operation that the host does not
stall is PANEL32 with 256 panels a tile and 16 passes, in which every tile
issues 256 x 16 x 256 = 1,048,576 rows at one a cycle, about 1.05 million
cycles in all with fill and drain. This is below 2^21, so the count is exact
for every operation unless the host holds the stream or ``res_ready`` until
the operation reaches 2^32 - 1 busy cycles, which last 3.7 s at 1.15 GHz and
3.4 s at 1.25 GHz. The count beyond that depends on the revision of ``ID``
(section 5.2), as listed below.

========  =================================================================
Revision  Count after 2^32 - 1 busy cycles
========  =================================================================
2         Wraps modulo 2^32. The next busy cycle gives 0, and a later read
          can be smaller than an earlier one and cannot be told from the
          count of a shorter operation.
3         Stops at ``0xFFFFFFFF`` and holds that value in every later cycle,
          busy or not, until the next accepted ``OP`` write or core reset.
========  =================================================================

In revision 3 only an accepted ``OP`` write or a core reset takes the count
from ``0xFFFFFFFF``, and both set it to zero. A ring reset alone neither
clears nor stops the count (section 6). An ``OP`` write ends with ERR while
busy is set (section 5.4), so the count stays at all ones until the operation
has ended and the next one is started. A read of ``0xFFFFFFFF`` therefore means that the
operation was busy for at least 2^32 - 1 cycles, and every smaller value is
the exact count.

A read that races the saturation follows the read rule above. The count is
``0xFFFFFFFE`` after 2^32 - 2 busy cycles and saturates at the end of the next
busy cycle. A read that the core takes in that cycle returns ``0xFFFFFFFE``,
and a read that it takes in any later cycle returns ``0xFFFFFFFF``. The host
cannot tell in which cycle the core takes its access, so a read issued close
to the saturation returns either value, and both are valid.

5.4 Access outcomes
-------------------

The accesses that end with ERR and have no effect are listed below. All others
complete normally.

* an address that is not in the map;
* a write to a read-only register (the W1C bit of ``RING_STATUS`` aside),
  ``CYCLES`` included;
* a write to ``OP``, ``PANEL_CFG``, ``LOAD_CFG`` or ``THRESH_*`` while
  ``STATUS.busy`` is set, so the registers are stable during an operation;
* a write to ``OP`` with an unknown code, or with code 3 while ``TARGET`` is 3;
* any access to a core register that the core takes while it is in reset
  (section 6).

Reads have no side effects. ``STATUS.converged``, ``framing`` and ``flags`` are
cleared when an operation starts. While busy is set, framing and flags collect
as the operation runs and converged reads zero. ``busy`` is set from the
accepted ``OP`` write
until the operation has ended, that is, all beats have been taken, all results
sent (``res_last`` included) and all writes done.

A core register is reached through a four-phase level handshake. The ring side
loads the access (write, address, data) at the edge at which it raises its
request and holds it until it raises the next one. The core holds the read
data and status stable while its acknowledge is high. Both levels cross
through two-flop synchronizers, which have no reset. The core side takes
every request that it sees once, also during a core reset, and writes the
read data and status only at the edge at which it takes a request, which
comes after the ring side has seen the previous acknowledge low. The ring
reset sets its acknowledge, and a core reset leaves it alone.

6. Resets
=========

Each domain's reset acts alone, and no port takes a transfer while the logic
behind it is in reset. The effects are listed below.

===============  ==========================================================================
Reset            Effect
===============  ==========================================================================
``rst_n`` low    ``pnl_ready`` and ``res_valid`` fall as ``rst_n`` falls and stay low. All
                 core registers, the configuration and the tiles' registers return to their
                 reset values, ``CYCLES`` included. The x and b stores and the tiles' b
                 copies keep their contents. A running operation is lost. A ring access to
                 a core register that the core takes in reset ends with ERR and has no
                 effect.
``ring_rst_n``   ``ring_out_valid`` falls as ``ring_rst_n`` falls and stays low, and the node
low              ignores its input. The core keeps its configuration and any running
                 operation, and ``CYCLES`` keeps counting it.
===============  ==========================================================================

Both resets are asserted asynchronously and released through a two-stage
synchronizer, so the first edge at which a domain is out of reset comes two to
four of its own clock cycles after the pin rises. ``test_mode`` bypasses the
synchronizers. ``pnl_ready``, ``res_valid`` and ``ring_out_valid`` are gated by
their domain's synchronized reset, which asserts as the pin falls, so each
falls through logic alone, without waiting for a clock edge, and no transfer
is made at the first edge after the pin falls. In silicon the port falls one
path delay after the pin, so this holds for a pin that falls at least that
delay and the receiver's setup time before the edge. The delay is not timed
and is given in the integration notes, section 6.

After a ring reset the node ignores flits until the next ``sof``, so a frame
already in progress is dropped. A frame that starts while the node is still in
reset, including the synchronizer's two cycles, is dropped whole. A core access
in flight when the ring reset asserts takes effect once or not at all, and no
response is sent (a response that has started can be cut, and the next node
then drops it as a cut frame). The node clears its request at its first
``ring_clk`` edge in reset. The core side of the handshake takes the ring
reset through a synchronizer of its own and leaves it two to four ``clk``
cycles after the ring side. The acknowledge that the node sees is high from
the moment the ring reset asserts until the core, out of that reset, sees the
request low. The core can still take a request at its first ``clk`` edge in
the ring reset (the first edge after ``ring_rst_n`` falls, or the second if
the pin falls within a setup time of it), once, and takes none after it until
it has left the reset and seen the request low. A request seen high across a
ring reset is therefore taken at most once, and never after that first edge.
After its own reset the node raises no request until it has seen the
acknowledge high and then low. These rules hold at any ratio of the two
clocks, with ``test_mode`` low, for reset pulses that meet the minimum pulse
width of the synchronizers' clear pins.

A core reset leaves the handshake running. The core takes each request once
and answers it, and the outcome is set at the ``clk`` edge at which it takes
the request: ERR with no effect while the core is in reset, and the normal
outcome with its effect otherwise. An access that the core took before
``rst_n`` fell ends normally, and the reset then clears its effect with the
rest of the core state. A core reset therefore can neither repeat an access,
nor end one with ERR after it took effect, nor change a response that the
ring side is still copying.

The core takes a request at a ``clk`` edge two to four ``clk`` cycles after
the ``ring_clk`` edge at which the node raises it. Its first edge in reset is
the first ``clk`` edge after ``rst_n`` falls, and its first edge out of reset
comes two to four ``clk`` cycles after ``rst_n`` rises. The node raises a
request at the ``ring_clk`` edge after the one that takes its third flit, or,
while it still sees the previous access's acknowledge high, or has not seen
the acknowledge high since its reset, at the edge after it sees the
acknowledge low following a high. The outcomes that follow are listed below,
with each time taken from the edge that raises the request to the pin's edge.

==================================================  ============================
Request raised                                      Outcome
==================================================  ============================
four or more ``clk`` cycles before ``rst_n`` falls  normal, with its effect
two or more ``clk`` cycles after ``rst_n`` rises    normal, with its effect
from two ``clk`` cycles before ``rst_n`` falls to   ERR, no effect
two ``clk`` cycles before it rises
within the two windows between                      either of the two, no other
==================================================  ============================

For a request that does not wait, each window comes one ``ring_clk`` cycle
earlier when it is measured from the edge that takes the third flit.

7. Scan and test
================

``scan_en`` shifts every chain and is the test enable of every clock gate.
``test_mode`` bypasses the reset synchronizers so that scan controls the resets.
The chains are listed below. No chain mixes clocks.

==============  ======================================
Chains          Logic
==============  ======================================
0 to 31         tile ``t`` owns chains ``8t`` to ``8t + 7``
32 to 34        the top's ``clk`` logic
35              the top's ``ring_clk`` logic
==============  ======================================

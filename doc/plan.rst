Tile binning unit: specification
================================

The tile binning unit takes screen-space triangles from the geometry engine, sorts them into
per-tile lists in memory, works out which list entries are hidden behind a tile's final occluder
depth, and replays the visible entries to the rasterizers at render time. It runs at 1.1 GHz in
ASAP7 and is built as a top level (``tbu``) with ``NUM_SLICES`` identical hardened slices
(``tbu_slice``). Each slice owns an interleave of up to 512 tiles of 32 x 32 pixels.

A frame goes through five passes, each started by an APB command:

#. ``clear`` sets every tile's state to empty.
#. ``bin`` accepts primitives on the primitive port until one carries the ``last`` flag. Each
   slice tests the tiles of the primitive's bounding box that it owns, appends an entry to the
   list of every tile the primitive may touch, and keeps each tile's occluder depth.
#. ``flush`` writes every open list line to memory.
#. ``visibility`` rereads every list against its tile's final occluder and writes one
   visibility bit per entry.
#. ``replay`` rereads every list with its visibility bits and sends the visible entries to the
   two replay ports.

A frame may hold several ``bin`` passes before its ``flush``. ``replay`` may be repeated.

.. contents::
   :local:
   :depth: 1

Levels and sizing
-----------------

========== ========= ========== ===================================================
level      module    instances  macros
========== ========= ========== ===================================================
top        tbu       1          the slices
slice      tbu_slice NUM_SLICES 2 x fakeram_256x64, 2 x fakeram7_64x256
========== ========= ========== ===================================================

``NUM_SLICES`` is a parameter of ``tbu`` (8 or 6). The slice has no parameter. Its number
arrives on ``slice_id[2:0]`` and the number of slice columns ``C = NUM_SLICES / 2`` on
``slice_columns[2:0]``, both tied at the top. The choice of ``NUM_SLICES`` and the cell counts
that decided it are recorded in `Size and slice count`_.

Clocks, modes and resets
------------------------

======= ======== ============== =============== =========================================
clock   port     func period    shift period    domain
======= ======== ============== =============== =========================================
clk     clk      909 ps         10 ns           everything except the APB registers
pclk    pclk     10 ns          10 ns           APB slave and its registers
======= ======== ============== =============== =========================================

The two clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for hold in both
modes. In mode ``func`` the inputs ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both
are 1 and both clock ports carry the 100 MHz shift clock.

Scan flops have no asynchronous reset, so every register has a synchronous reset or none. The
asynchronous reset inputs enter their domains through ``sync_2ff`` wrappers. In test mode
(``test_mode = 1``) the raw port replaces the synchronized reset.

=========== =========== ===================================================================
port        domain      effect
=========== =========== ===================================================================
por_n       clk         power-on reset of the core domain: clears the AXI port at once
rst_n       clk         core reset: drains the AXI port, then resets the core domain
presetn     pclk        APB reset: resets the APB registers
=========== =========== ===================================================================

Core reset sequence
~~~~~~~~~~~~~~~~~~~

``rst_n`` low, seen for one cycle after its synchronizer, latches a reset request. The request
is kept until the sequence below has finished, so a pulse of any length that the synchronizer
catches gives a whole reset.

#. The core stops. The primitive port and the replay ports close (``prim_ready = 0``,
   ``replay*_valid = 0``), and the AXI port drains: no new AR or AW is issued, an asserted
   AWVALID, WVALID or ARVALID is held until it is accepted, every W beat owed to an accepted AW
   is sent with its data, and B and R are accepted and discarded until the outstanding write
   and read counts are zero.
#. The internal reset is asserted for 64 ``clk`` cycles, counted again from the start while
   ``rst_n`` stays low. It reaches the top's registers one
   cycle later and every slice two cycles later, through pipeline registers along the spine.
#. Each slice reports ``reset_done`` once it has left reset. The top opens its ports when every
   slice has reported.

``por_n`` low skips the drain: the AXI VALIDs, the outstanding counts and the drain state are
cleared unconditionally, and the sequence continues at step 2. The synchronized request clears
AWVALID, WVALID and ARVALID at the edge that latches it, and opens the merges' clock gates for
that edge, so no VALID of the power-up state reaches an L2 that leaves reset with ``por_n``. It is meant for power-on, when
the L2 is also in reset and the registers hold random values. ``rst_n`` alone must not be used
at power-on, because a random outstanding count would never drain.

The core counts as in reset, as seen from APB, from the reset request to the end of step 3.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

======= =============================== =====================================================
reset   minimum low time                derivation
======= =============================== =====================================================
por_n   3 ``clk`` cycles                2 synchronizer stages and the request latch
rst_n   3 ``clk`` cycles                2 synchronizer stages and the request latch; the latch
                                        holds the request through the drain and the 64-cycle
                                        internal reset
presetn 3 ``pclk`` periods              2 synchronizer stages and one register
======= =============================== =====================================================

The 64-cycle internal reset (58 ns) spans more than three ``pclk`` periods, so the ``pclk``
domain always sees a core reset, however short the ``rst_n`` pulse was.

Reset alone and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset acts on its own domain only. The core-reset level is synchronized into ``pclk`` and
the APB-reset level into ``clk``. While either side is in reset, the receiving register of every
crossing loads from its synchronizer output, so no command, done event or interrupt appears
when a reset ends.

* Core reset alone: the running pass is abandoned. In ``pclk`` ``busy`` is cleared while the
  core is in reset, a ``CMD`` write in that time completes at once with ``apb_pslverr = 1`` and
  no effect, and the configuration registers keep their values.
* APB reset alone: the APB registers return to their reset values. A running pass continues.
  When ``presetn`` ends, ``busy`` is loaded from the core's pass-active level (synchronized into
  ``pclk``), and follows that level until the next command is taken, so a driver sees the pass
  as running until it ends.
  The done event of that pass does not raise ``apb_irq``, because ``IRQ_ENABLE`` is 0 after
  reset.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clk_gate`` (ICG cell, test enable from ``scan_en``). With ``scan_en = 1``
every gate passes every clock edge. Otherwise each gate is controlled by an enable register
beside it, computed a cycle ahead. Enable registers reset to 1, so every gated register sees
the reset. In the slice the registered reset is also ORed into every gate's enable.

Cycle ``n`` runs from clock edge ``n`` to edge ``n + 1``. An enable register takes the
conditions of cycle ``n`` at edge ``n + 1``, and its gate passes edge ``n + 2``. A pass "in
cycle ``n + 1``" below means the pass that the slice's sequencer runs in that cycle, so the
enable rises with the start of the pass and falls with its end.

Each slice has a root gate at its clock pin and six unit gates below it. The slice's port input
registers, its pass sequencer with the outstanding-transfer counters, and its credit and event
logic run on the ungated clock.

========== =============================== =====================================================
gate       clocks                          enable register set from cycle ``n`` when
========== =============================== =====================================================
root       the four SRAMs, the read        a command at the pin or in its input register, a
           queue and the unit gates        pass in cycle ``n``, any unit condition below, a
                                           replay pass in cycle ``n + 1``, an entry in the read
                                           queue, or an outstanding read or write
fifo       broadcast FIFO                  a record at the pin, in the input register or in the
                                           FIFO
walker     walker and tile queue           a bin pass in cycle ``n + 1``, a record in the input
                                           register or the FIFO, the walker busy, or the tile
                                           queue not empty
tile       tile pipeline and packer        the walker's conditions, a clear or flush pass in
                                           cycle ``n + 1``, or an operation in the tile pipeline
wq         write queue                     an entry in the write queue, an operation in the tile
                                           pipeline, or a visibility pass in cycle ``n + 1``
vis        visibility reader               a visibility pass in cycle ``n + 1``
replay     replay reader                   a replay pass in cycle ``n + 1``
========== =============================== =====================================================

Seen at the slice's pins, a pass runs from the cycle in which ``cmd_valid`` is 1 to the cycle
before ``cmd_done`` is 1 (the sequencer starts it two cycles after ``cmd_valid``). A cycle is
quiet when the reset input and the registered reset are 0, no pass runs, ``cmd_valid``,
``cmd_done``, ``bc_valid``, ``b_valid``, ``wr_valid``, ``rd_valid``, ``rp_valid`` and an R beat
for the slice are all 0, and no read or write is outstanding (counted at the pins from accepted
requests and their B and R). The table gives these rules at the pins:

* Every gate passes edge ``n + 2`` when the reset input is 1 in cycle ``n``.
* The root passes every edge from the second after ``cmd_valid`` to the one after the edge that
  raises ``cmd_done``. Through the same pass, from the third edge after ``cmd_valid`` to the edge
  that raises ``cmd_done``, the walker passes every edge of a bin pass, the tile gate every edge
  of a clear, bin or flush pass, the vis and wq gates every edge of a visibility pass and the
  replay gate every edge of a replay pass.
* Every transfer at the pins is clocked in: fifo passes the second edge after a record at the
  pin, the root and the running reader's gate the second edge after an R beat for the slice, wq
  the edge after a write is accepted, the root the edge after a read is accepted, and replay the
  edge after a replay record is accepted.
* A unit gate passes an edge only when its pass runs in one of the two cycles before that edge
  (fifo and walker: bin; tile: clear, bin, flush; wq: bin, flush, visibility; vis: visibility;
  replay: replay), or the reset input is 1 in one of the three cycles before it.
* The root passes no edge that follows three quiet cycles.

At the top, ``setup``, ``bcast``, ``wr_merge``, ``rd_merge`` and ``rp_merge`` each have one gate
for all their registers but the enable register and the ready registers of the AXI port. Their
enable registers reset to 1, so they pass edge ``n + 2`` when the top's reset is 1 in cycle
``n``. A pass runs at the top from the command's arrival in the ``clk`` domain to its done event.

========== =========================================================================================
gate       enable register set from cycle ``n`` when
========== =========================================================================================
setup      a primitive is in stages 0 to 3 or the output record in cycle ``n + 1``, and the output
           record will not wait for credits then (a record waiting for credits stops the pipeline
           and its clock)
bcast      a record is queued in cycle ``n + 1`` or sent in cycle ``n``, or a slice is owed a credit
wr_merge   a request is in the chain or its skid entries, AWVALID or WVALID is 1, an AW is accepted,
           or a write is outstanding
rd_merge   a request is in the chain or its skid entries, ARVALID is 1, an AR is accepted, or a read
           is outstanding
rp_merge   a replay pass runs at the top
========== =========================================================================================

R and B capture are gated by the outstanding counts, never by a valid seen a cycle ahead, so
``rd_merge`` passes the edge after every R beat at the port and ``wr_merge`` the edge after every
B. The power-on clear opens both merge gates as well (`Core reset sequence`_). ``setup`` and
``bcast`` pass an edge only when a bin pass runs at the top in one of the two cycles before it.
``wr_merge`` does so only for a bin, flush or visibility pass or with a write outstanding or
requested at the port, and ``rd_merge`` only for a visibility or replay pass or with a read
outstanding or requested, in one of the two cycles before the edge. ``rp_merge`` passes edge
``n + 2`` exactly when a replay pass runs at the top in cycle ``n``. The top's reset in one of
the three cycles before an edge lifts these limits.

Slice branch gates
^^^^^^^^^^^^^^^^^^

Each slice's clock pin is driven by a gate of its own, ``slice_gates.g_gate[i].u_clk_gate``, at
the foot of the slice's branch on the spine trunk, so that the branch wire, the slice's tree and
every slice register stop while the slice has nothing to do; the slice's root gate stays behind
it. The gate's enable register, ``slice_gates.enable[i]``, resets to 1, is placed beside the gate
and is clocked from a balanced leaf of the top's tree like every other top register, so that the
term logic has a whole cycle from the registers that feed it and only the few um from the
register to the gate see the gate's early clock. The register is set from cycle ``n`` when a term
of the table holds for the slice in cycle ``n``, and the gate then passes edge ``n + 2``.

Each term is taken early enough that the slice is clocked in every cycle in which a transfer is
on its pins (so that its own clock sees every such cycle), at the edge that takes the transfer,
and in the cycle after the last term ends. A transfer that a top register raises in cycle ``n``
is foreseen in cycle ``n - 2``. A signal that the slice drives changes at an edge that the slice
takes, and its own term holds while it is 1, which gives the slice every edge from the second
after the change; the edge right after the change comes from the term that clocked the slice:
the slice changes its outputs only in a pass or in reset, whose command or reset term holds
until two edges after ``cmd_done`` or ``reset_done``, and after a pass only while its error
backlog drains, with its event output held at 1 from a cycle of the pass. For this, ``cmd_valid`` (and ``bin_start`` with
it) rises two edges after the command is taken in ``clk``, one more than in release 1.2, so that
the gates open on the command itself.

=========== ================================================ =================================================
term        holds for slice ``i`` in cycle ``n`` when        reason
=========== ================================================ =================================================
reset       ``core_stop`` is 1: core reset is on, or the     The slice must take ``slice_reset`` and then
            reset controller has not left its wait state     raise ``reset_done``; behind a closed gate
                                                             ``reset_done`` never comes, the controller never
                                                             leaves its wait state and every command ends
                                                             with ``apb_pslverr``.
command     a command is taken in ``clk`` (``cmd_issue``),   The slice takes ``cmd_valid``, ``cmd_code`` and
            ``cmd_valid`` is 1, the pass runs at the top     the configuration, runs its pass and raises
            and the slice's done has not come back through   ``cmd_done``, a one-cycle pulse that the top
            the top's registers, or ``cmd_done`` is 1        takes through two registers.
broadcast   a record is in setup's last stage or waits to    Records reach the slices without a handshake;
            be sent, a record is sent or in flight, or the   the slice must take each and return its credit,
            slice has not returned every credit              a one-cycle pulse.
requests    ``wr_valid``, ``rd_valid`` or ``rp_valid`` is 1  The ready of each port is a one-cycle pulse,
            at the slice's pins                              which the slice must see.
responses   ``b_valid`` or an R beat for the slice is at     B and R reach the slices without a handshake.
            its pins, or any write or read is in a merge's   The merges count transfers by port and not by
            queue or outstanding at the AXI port             slice, so every slice is clocked while any
                                                             transfer is queued or outstanding: more than the
                                                             rule asks, costing power only while a pass runs.
events      ``overflow_event`` or ``axi_error_event`` is 1   An event is a level while the slice's error
                                                             backlog drains; the slice must be clocked to
                                                             lower it, or the top counts it in every cycle.
=========== ================================================ =================================================

No term comes from the APB side. The configuration and the command code reach the slices only
from ``cmd_ctl``'s registers, which load them with a command, so the command term covers them; a
term built from APB writes would put a ``pclk`` signal into a core clock gate outside the
qualified crossing. Where a case is not plainly covered by a term, a term is added rather than
left out: a gate that closes with work pending loses a transfer, which the bench's scoreboards
see, while one that stays open costs only power. With ``scan_en = 1`` every branch gate passes
every edge. In the idle window of the idle-power measurement every branch gate is closed.

Scan
~~~~

Every flop is on a scan chain. A slice has 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``) of
at most 497 flops, none leaving the slice, none ending on a synchronizer's first stage. The top
has its own chains; ``pclk`` flops are on chains of their own. Scan ports are declared in the RTL
of both levels with outputs tied low; the flops are swapped and stitched by location in the flow.
In mode ``shift`` every clock gate passes the clock (`Clock gating`_), so every flop shifts.

Top-level ports
---------------

================ ==================================================== ====== ================
interface        ports                                                edge   budget (func)
================ ==================================================== ====== ================
primitive in     prim_valid, prim_ready, prim_data[255:0]             west   360 ps each way
AXI4 manager     m_axi_aw*, m_axi_w*, m_axi_b*, m_axi_ar*, m_axi_r*   east   500 ps each way
replay           replay0_valid, replay0_ready, replay0_data[63:0],    east   410 ps each way
                 same for replay1
APB3             apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0],  north  5 ns each way
                 apb_pwdata[31:0], apb_prdata[31:0], apb_pready,
                 apb_pslverr, apb_irq, pclk, presetn
clock, reset,    clk, rst_n, por_n, scan_en, test_mode, scan_in[*],   west   shift: 20% of the
test             scan_out[*]                                                 period
================ ==================================================== ====== ================

Every port has the driving cell ``BUFx4_ASAP7_75t_R`` and a 5 fF load. Budgets count from the
mean clock arrival at the registers. Every top-level signal port is registered at the top
(inputs into a flop, outputs from a flop), except ``apb_pready`` and ``apb_prdata``, which come
from registers of the APB slave, and the ready outputs, which are registers too.

The AXI port uses single-beat transfers only: ``AxLEN = 0``, ``AxSIZE = 5`` (32 bytes),
``AxBURST = 1`` (INCR), ``WSTRB`` all ones, ``WLAST = 1``. Addresses are 32-byte aligned.
``AxID[2:0]`` is the issuing slice, ``AxID[3] = 0``. ``RREADY`` and ``BREADY`` are always 1 out
of reset, so R and B are never stalled. A response other than OKAY is counted in
``AXI_ERRORS``; the data of an errored R beat are used as they are.

The write and read requests of the slices reach the port through merge chains along the spine
(``wr_merge``, ``rd_merge``), one stage per column. Each stage holds one request, its head, and
takes its upstream stage's head or one of its column's two slices. In each cycle a stage decides
who fills its head in the next: one of its slices, through a registered ``wr_ready`` or
``rd_ready``, or the upstream stage, through a registered ``go`` that tells the upstream stage
that its head is taken. It decides so only when its head will be free at the end of the next
cycle: empty, or taken downstream then, which the stage downstream has decided in the same
cycle. The last stage's ``go`` comes from the output's two skid entries, which take a request in
the next cycle while they hold at most one, counting the one handed over in this cycle. So a
stage hands a request on in every cycle in which it holds one and the port takes them, and a
chain carries one request a cycle to the port. ``AWREADY``, ``WREADY`` and ``ARREADY`` reach the
output registers and the skid and outstanding counters, never the chain.

A slice's ``wr_valid`` or ``rd_valid`` is registered at the stage, and the stage grants the
slice in the cycle after it sees the request. A slice that handed over a request and is valid
again in the next cycle is granted in that cycle, so a slice hands over one request every second
cycle; the other slice of the column can be granted in the cycle between. The upstream stage goes
first unless it will hold nothing or a local slice has waited through one of its transfers, and
the two slices of a column take turns, so no slice waits for ever.

Primitive record
----------------

One primitive is one transfer of ``prim_data[255:0]``. Coordinates are signed 12.4 fixed point
pixels (x to the right, y down). Depth is 24-bit unsigned, smaller is nearer.

========== =========== ==============================================================
bits       field       meaning
========== =========== ==============================================================
15:0       x0          vertex 0 x, signed 12.4
31:16      y0          vertex 0 y, signed 12.4
55:32      z0          vertex 0 depth
71:56      x1          vertex 1
87:72      y1
111:88     z1
127:112    x2          vertex 2
143:128    y2
167:144    z2
191:168    prim_num    primitive number
192        opaque      the primitive writes every pixel it covers (no blending)
193        depth_test  the depth test is enabled for this draw
194        discard     the shader may discard pixels
195        cull        back faces are culled
196        last        the last record of the bin pass
197        null        the record carries no geometry (only meaningful with ``last``)
199:198    reserved    0
215:200    draw_id     draw identifier (not used by binning)
255:216    reserved    0
========== =========== ==============================================================

``prim_ready`` is 0 outside a ``bin`` pass, while the core is in reset, and after the record with
``last`` has been accepted. A record with ``null = 1`` and ``last = 0`` is accepted and dropped.

Setup
-----

Setup accepts one primitive a cycle. All arithmetic is exact integer arithmetic on the 12.4
values; nothing is rounded.

Bounding box. With ``W`` and ``H`` the screen size in tiles (``SCREEN``), the pixel bounding box
``[xmin, xmax] x [ymin, ymax]`` of the three vertices gives tile columns
``tx_min = clamp(floor(xmin / 32))``, ``tx_max = clamp(floor(xmax / 32))`` in ``0 .. W-1``, and
rows likewise in ``0 .. H-1``. In 12.4 units ``floor(x / 32)`` is an arithmetic shift right by 9.
A primitive whose box lies wholly outside the screen (``xmax < 0``, ``ymax < 0``,
``floor(xmin/32) >= W`` or ``floor(ymin/32) >= H``) is dropped.

Edges. The vertices are first made relative to the box origin ``(32 tx_min, 32 ty_min)``:
``x' = x - 512 tx_min`` and ``y' = y - 512 ty_min`` in 12.4 units. Because ``tx_min`` is 0
whenever a vertex lies left of the screen, ``x'`` and ``y'`` keep the 16-bit range of ``x`` and
``y``. For edge
``i`` from vertex ``i`` to vertex ``j = (i+1) mod 3``::

   A_i = y'_i - y'_j                       (17 bits signed)
   B_i = x'_j - x'_i                       (17 bits signed)
   C_i = x'_i * y'_j - x'_j * y'_i         (33 bits signed, units of 1/256 pixel squared)
   E_i(x', y') = A_i x' + B_i y' + C_i

The six products use six 16 x 16 signed multipliers. ``D = C_0 + C_1 + C_2`` is twice the signed
area. ``D = 0`` drops the primitive. ``D < 0`` drops it when ``cull = 1``, and otherwise negates
every ``A``, ``B`` and ``C`` so that the inside of the triangle has ``E_i >= 0`` for all three
edges.

Depth. ``zmin`` and ``zmax`` are the smallest and largest of ``z0, z1, z2``. The quantized depth
of the primitive is ``qz = zmin[23:16]`` (rounded down), or 0 when ``depth_test = 0``, so that a
primitive without the depth test is never culled.

A dropped primitive that has ``last = 1`` is sent on as a record with ``null = 1``.

Broadcast record
~~~~~~~~~~~~~~~~

Setup sends each primitive to every slice as one 320-bit record ``bc_data[319:0]``:

========== ========== ====================================================================
bits       field      meaning
========== ========== ====================================================================
5:0        tx_min     bounding box, tiles
11:6       tx_max
17:12      ty_min
23:18      ty_max
40:24      a0         edge 0 ``A``
57:41      b0         edge 0 ``B``
92:58      c0         edge 0 ``C``, relative to the box origin
109:93     a1
126:110    b1
161:127    c1
178:162    a2
195:179    b2
230:196    c2
254:231    zmax
262:255    qz         quantized depth (0 without the depth test)
286:263    prim_num
287        opaque
288        depth_test
289        discard    the shader may discard; read only by stepping B (see `Stepping B`_)
290        last
291        null       no geometry: slices only note ``last``
319:292    reserved   0
========== ========== ====================================================================

``bcast`` sends a record only when every slice has a credit, and a credit spent on a record
sent in cycle ``n`` can be spent again in cycle ``n + 6``. A slice has a 4-entry input FIFO
and returns one credit (``bc_credit`` pulse) for each record it pops. The credit counters start
at 4 when reset ends.

Tile interleave
---------------

With ``C = NUM_SLICES / 2`` slice columns, slice ``s`` owns the tiles with
``tx mod C = s mod C`` and ``ty mod 2 = s div C``. Its local tile index is
``l = (ty div 2) * 16 + (tx div C)``, so ``l`` runs over 512 tiles covering 64 x 64 tiles
(2048 x 2048 pixels) with 8 slices and 48 x 64 with 6. The screen must not exceed that
(``W <= 16 C``, ``H <= 64``).

=========== ====== =========== ====================================
tile        slice  local l     note
=========== ====== =========== ====================================
(0, 0)      0      0           8 slices, ``C = 4``
(5, 0)      1      1
(5, 3)      5      17          ``ty div 2 = 1``, ``tx div 4 = 1``
(63, 63)    7      511
(47, 63)    5      511         6 slices, ``C = 3``
=========== ====== =========== ====================================

The global tile number used for memory addresses is ``tile_id = ty * 64 + tx`` in both builds.

Walker and edge test
--------------------

The walker visits the slice's candidate tiles of the bounding box in row-major order: rows
``ty = ty_first, ty_first + 2, ...`` up to ``ty_max``, and in each row the columns
``tx = tx_first, tx_first + C, ...`` up to ``tx_max``, where ``tx_first`` is the smallest
``tx >= tx_min`` with ``tx mod C = s mod C`` and ``ty_first`` the smallest ``ty >= ty_min`` with
``ty mod 2 = s div C``. It tests two consecutive candidates of that order a cycle. When a row
has one candidate the pair spans two rows, so a thin primitive with a single candidate column
also takes two candidates a cycle.

At candidate tile ``(tx, ty)`` the edge value at the tile's top-left corner is
``E_i = C_i + 512 A_i (tx - tx_min) + 512 B_i (ty - ty_min)`` (36 bits signed), computed by adding
``512 A_i C`` from one candidate to the next in a row and ``1024 B_i`` from one row start to the
next. With ``pos(v) = max(v, 0)`` and ``neg(v) = min(v, 0)``:

* the tile is rejected if ``E_i + 512 pos(A_i) + 512 pos(B_i) < 0`` for any edge (the corner that
  maximizes the edge is outside);
* the tile is fully covered if ``E_i + 512 neg(A_i) + 512 neg(B_i) >= 0`` for every edge.

An edge value of exactly 0 counts as inside, so the test is conservative: every tile that holds
a pixel centre inside the triangle is accepted. Tiles outside the bounding box are never
candidates.

A slice takes ``ceil(N / 2)`` cycles for ``N`` candidates (one cycle at least). Accepted tiles
enter a 4-entry queue to the tile pipeline.

Tile state
----------

Each slice keeps a 64-bit state word per local tile in two ``fakeram_256x64`` banks
(bank ``l[0]``, address ``l[8:1]``):

======= =========== =======================================================================
bits    field       meaning
======= =========== =======================================================================
23:0    occluder    occluder depth; ``0xFFFFFF`` when cleared
40:24   offset      list length in bytes, counting the open line up to its last entry
56:41   count       entries in the list
57      overflow    the list was truncated
63:58   reserved    0
======= =========== =======================================================================

``clear`` writes ``occluder = 0xFFFFFF``, zeros elsewhere, into all 512 words and marks every
combiner slot empty.

The occluder is updated when the tile is fully covered and the primitive has ``opaque = 1`` and
``depth_test = 1`` and ``zmax < occluder``; it becomes ``zmax``. Stepping B adds the condition
``discard = 0`` (see `Stepping B`_). The occluder is updated also when the entry is dropped for
overflow.

List format
-----------

A tile's list lies at ``LIST_BASE + (tile_id << STRIDE_LOG2)`` and holds up to
``2^STRIDE_LOG2`` bytes as 32-byte lines. Line ``k`` is at byte ``32 k`` of the list. A line is
one AXI beat; byte ``b`` of the line is ``data[8b+7:8b]``.

Entries. Each entry encodes ``P = (delta << 8) | qz`` in 1 to 5 bytes, seven bits at a time, least
significant group first. Bit 7 of a byte is the stop bit, set only on the entry's last byte. The
length is the smallest ``n`` with ``P < 2^(7n)``. The first entry of every line has
``delta = prim_num`` (absolute); each later entry in the line has
``delta = (prim_num - base) mod 2^24``, where ``base`` is the primitive number of the line's first
entry. A line is therefore decoded on its own. Bytes after the line's last stop bit are padding
(``0x00``) and hold no entry. A line holds at most 16 entries.

Worked example. Tile line opened by primitive ``0x000123`` with ``qz = 0x40``:
``P = 0x12340`` gives the bytes ``40 46 84``. Primitive ``0x000130`` (``qz = 0x3F``) follows with
``delta = 0x0D``, ``P = 0xD3F``, bytes ``3F 9A``. The line reads ``40 46 84 3F 9A 00 ... 00`` and
the tile's offset is 5.

Line combiner
~~~~~~~~~~~~~

Open lines are combined in ``fakeram7_64x256`` number 0, one slot per ``l mod 64``. Slot records
are kept in ``fakeram7_64x256`` number 1 during ``bin`` and ``flush`` (bits 2:0 ``l[8:6]``,
13:3 line index, 37:14 base, 43:38 bytes used, 48:44 entries in the line, others 0), and each
slot's valid bit in a register. For each accepted tile the tile pipeline reads the state word,
the slot record and the slot's line in one cycle (read), registers them (capture), computes the
update (update) and writes all three back in the next cycle (write). The next operation reads
two cycles after the last, so reads and writes alternate and the slice appends one entry every
two cycles at most. Binning takes two cycles a primitive when the primitive's box gives each
slice at most four candidate tiles, of which the edge test accepts at most one, and while its
line writes stay within what the write path carries: one line every 2 cycles for a slice and one
a cycle for the unit at the AXI port. Where tiles keep taking each other's slots, nearly every
entry writes a line, and binning runs at the rate of the line writes.

With ``Lh`` the entry's length against the slot's base and ``La`` its length as a first
(absolute) entry:

#. If the tile has ``overflow = 1``, the entry is dropped.
#. If the slot holds this tile's line, ``used + Lh <= 32`` and the line has fewer than 16
   entries, the entry is inserted at byte ``used``, and ``offset`` grows by ``Lh``.
#. Otherwise a new line is opened at line index ``k = ceil(offset / 32)``, with the entry as its
   first entry of length ``L = La``. If ``32 k + L > 2^STRIDE_LOG2``, the entry is dropped and
   ``overflow`` is set (the slot is unchanged). Else the slot's current line, if any, is written to memory (the tile's own full
   line, or another tile's line evicted by the conflict), the slot is given to this tile with
   ``base = prim_num``, the entry is written at byte 0 and ``offset = 32 k + L``.
#. ``count`` grows by one for every entry inserted.

``offset`` therefore follows evictions: the next line always starts after the last one written.

Back-to-back operations on one tile or one slot forward the whole state word, slot record and
line from the previous operation's result (then in its write cycle) into the capture
registers, selected by a tile-index and a slot-index match, so the loop is one compare and one
select deep. Worked case: tiles 0 and 64 share slot 0.
Primitive 1 on tile 0 puts 5 bytes in line 0 (offset 5). Primitive 2 on tile 64 evicts that line
to tile 0's list line 0. Primitive 3 on tile 0 misses the slot and opens line
``ceil(5/32) = 1``: its offset becomes ``32 + L``.

``flush`` writes every valid slot's line to memory and marks the slot empty. Padding bytes are
0.

Visibility
----------

``visibility`` starts only when every write of the slice has returned its B. For each local
tile with ``count > 0`` the slice reads its ``ceil(offset / 32)`` lines. Entry ``e`` of a line is
visible when ``overflow = 1`` or ``qz <= occluder[23:16]``. The bits are collected into bitmap
words of 256 bits, one per 16 lines: bit ``16 (k mod 16) + e`` of word ``k div 16`` is entry
``e`` of line ``k``. Bits of absent entries are 0. Word ``w`` of a tile is written to
``VIS_BASE + (tile_id << (STRIDE_LOG2 - 4)) + 32 w``.

A primitive's quantized depth is rounded down and the occluder's likewise, so an entry whose
primitive could show is never culled.

Replay
------

``replay`` starts only when every write of the slice has returned its B. For each local tile with
``count > 0``, in increasing ``l``, the slice reads the tile's bitmap words and list lines into
``fakeram7_64x256`` number 1, used as a 64-line buffer; it issues a read only when the buffer has
room, so R is never stalled. Each beat is written into the buffer as it arrives, and the
decoder's line register loads the beat that it needs next straight from the slice's input
register (write-through). A tile's reads go in the order bitmap word 0, lines 0 to 15, bitmap
word 1, lines 16 to 31, and so on. The decoder sends the visible entries of each line in order, one a
cycle, as 64-bit records:

======= ========= ==============================================
bits    field     meaning
======= ========= ==============================================
23:0    prim_num  primitive number
29:24   tx        tile column
35:30   ty        tile row
43:36   qz        the entry's quantized depth
44      overflow  the tile's list was truncated
63:45   reserved  0
======= ========= ==============================================

Even slices send on ``replay0``, odd slices on ``replay1``. ``rp_merge`` takes records from its
slices round robin, so records of one slice keep their order and records of different slices
interleave freely.

Replay latency, from the R beat at the port to the first record of that line at a replay port
with the replay port ready, is at most 11 cycles for the farthest slice. The pipeline is: R input
register, spine stage, slice input register, decoder line register (write-through), select and
decode, slice output register, spine stage, merge, output register: 9 cycles.

SRAM accesses
-------------

Each SRAM is enabled only for the accesses below. In every other cycle its enable is 0, so no
read is made whose data nothing uses. Accesses in the cycles of a core reset and the two cycles
after it are not specified, because the reset abandons the pass.

=========== =============================== =============================== ========================
pass        state banks                     slot SRAM (``fakeram7_64x256``  line SRAM (number 0)
                                            number 1)
=========== =============================== =============================== ========================
clear       one write of ``occluder =       none                            none
            0xFFFFFF``, zeros elsewhere, to
            each of the 512 words
bin         for each tile operation, a read a read of slot ``l mod 64`` in  the same cycles, address
            of tile ``l``'s word and its    the cycle of the state read,    and direction as the
            write three cycles later        and its write three cycles      slot SRAM
                                            later
flush       none                            a read of each slot that flush  as in bin
                                            takes
visibility  one read of each of the 512     none                            none
            words, in increasing ``l``
replay      as in visibility                a write in each cycle with an R none
                                            beat for the slice in its input
                                            register; in other cycles at
                                            most one read, of a word
                                            written in this pass and not
                                            read since
no pass     none                            none                            none
=========== =============================== =============================== ========================

APB registers
-------------

``apb_pready`` is 1 in the access phase except for a ``CMD`` write, which waits for the core's
acknowledge. Reads of unmapped addresses return 0; writes to them are ignored. Addresses with
``apb_paddr[1:0]`` other than 0 are unmapped. ``apb_pslverr`` is 1 only for a ``CMD`` write that
was refused. ``presetn`` sets every RW register, IRQ_STATUS, the counters and STATUS[6:4] to 0,
so write STRIDE_LOG2 before the first command.

======= ============== ===== =================================================================
offset  name           type  contents
======= ============== ===== =================================================================
0x000   ID             RO    [31:16] part, ``0x7B1A``; [15:0] revision, ``0x0001`` in the base
                             and ``0x0002`` in stepping B
0x004   CMD            WO    [2:0] 1 clear, 2 bin, 3 flush, 4 visibility, 5 replay; bits
                             31:3 ignored; reads 0
0x008   STATUS         RO    [0] busy, [1] core in reset, [6:4] last command, [8] AXI error
                             seen, [9] overflow seen
0x00C   SCREEN         RW    [5:0] W - 1, [13:8] H - 1
0x010   LIST_BASE_LO   RW    list base address [31:5] in [31:5]
0x014   LIST_BASE_HI   RW    list base address [39:32] in [7:0]
0x018   VIS_BASE_LO    RW    bitmap base address [31:5] in [31:5]
0x01C   VIS_BASE_HI    RW    bitmap base address [39:32] in [7:0]
0x020   STRIDE_LOG2    RW    [4:0] list size a tile, log2 bytes, 9 to 16
0x024   IRQ_ENABLE     RW    [0] done interrupt enable
0x028   IRQ_STATUS     W1C   [0] a pass has finished
0x030   PRIM_COUNT     RO    records accepted in the last ``bin`` pass, null and dropped ones too
0x034   OVERFLOWS      RO    tiles truncated, since the last ``clear``
0x038   AXI_ERRORS     RO    AXI error responses, since the last ``clear``
0x03C   REPLAYED       RO    records sent in the last ``replay`` pass
======= ============== ===== =================================================================

Configuration registers may be written at any time. The core captures them with each command,
so a write during a pass takes effect at the next command. The counters are captured into the
``pclk`` domain with each done event, so they show the values at the end of the last pass. A
core reset leaves them as the last done event captured them.
``STATUS[8]`` and ``STATUS[9]`` are sticky from the ``clear`` command on, like the counters
they go with. ``STATUS[0]`` reads 0 while ``STATUS[1]`` is 1.

``ID`` reads ``0x7B1A0001`` in the base and ``0x7B1A0002`` in stepping B. The part field is the
same in every revision, so a driver matches ``ID[31:16]`` alone and takes the revision from
``ID[15:0]``. A driver that compared the whole word would refuse every later revision. The
revision field is read from tie cells, one pair for each bit, so that a later stepping changes
it in metal alone (`Revision field`_).

An access in progress when ``presetn`` falls is abandoned, because the master is reset with it,
and a ``CMD`` write among them may or may not start its pass. No access may begin in the three
``pclk`` cycles after ``presetn`` falls. An access whose setup phase falls later while
``presetn`` is low, or in the three ``pclk`` cycles after it rises, is answered once the slave
has left reset, with ``apb_pready`` low until then, and is then performed.

Command handshake. A ``CMD`` write with an undefined code, while ``busy = 1``, or while the core
is in reset completes with ``apb_pslverr = 1`` and no effect. A ``CMD`` write still waiting for
its acknowledge when the core enters reset also ends with ``apb_pslverr = 1``. Otherwise ``busy`` is set, the
command crosses to ``clk`` by a toggle synchronizer, and ``apb_pready`` stays low until the
core's acknowledge returns. When the pass has finished in every slice and the top's write path is
empty, a done event crosses back, clears ``busy`` and sets ``IRQ_STATUS[0]``. ``apb_irq`` is
``IRQ_STATUS[0] & IRQ_ENABLE[0]``.

Pass completion
---------------

========== ======================================================================================
pass       finished when
========== ======================================================================================
clear      all state words and slot valid bits are written
bin        the record with ``last`` has left the walker and tile pipeline of every slice, and every
           write issued has returned its B
flush      every valid slot's line is written and has returned its B
visibility every tile's bitmap words are written and have returned their B
replay     every visible record has been accepted at the replay ports
========== ======================================================================================

The top reports a pass done only when every slice has reported it and its own write, read and
replay paths are empty. A slice's root clock gate may close only when its outstanding read and
write counts are zero.

The order of a frame is ``clear``, one or more ``bin``, ``flush``, ``visibility``, then ``replay``
once or more. Another order never hangs the unit, but the lists and bitmaps are then undefined.
SCREEN, LIST_BASE, VIS_BASE and STRIDE_LOG2 must stay the same from a frame's ``clear`` to its
last ``replay``; otherwise the lists and bitmaps are undefined.

Overflow and errors
-------------------

A truncated tile (``overflow = 1``) keeps the entries it had, in order, and drops every later one.
Visibility marks all its entries visible and replay sends them with ``overflow = 1``, so the
rasterizer can draw that tile by other means. ``OVERFLOWS`` counts tiles as they are truncated.
AXI error responses are counted in ``AXI_ERRORS`` and set ``STATUS[8]``.

Floorplan
---------

Slice. The outline is a rectangle at 52% utilization (cell and macro area over core area on the
final layout), about 150 x 115 um, routed on M1 to M6. Every signal pin is on the south edge, on
M3 and M5: broadcast and credits in the west third, write and read buses in the middle, replay
and status in the east third. The four macros stand along the north edge with their pins facing
inward: the state banks at the west with the state logic between them, the two wide SRAMs at the
east with the packer between them. Walker and FIFO sit south-west, queues and readers south-east.

Top. About 630 x 290 um, routed on M1 to M7. Two rows of four slices either side of a horizontal
spine about 60 um high; the north row at R0, the south row mirrored (MX) so that every slice's
pin edge faces the spine. Channels between slices are at most 12 um. Spine order, west to east:
primitive pins, ``setup``, ``bcast`` trunk, ``apb_regs`` under the central channel, merge chains,
AXI and replay pins on the east edge within the spine band. The first stages of the reset
synchronizers, and the test-mode bypass gates that the raw reset ports drive, are placed beside
their ports, because the bound on ``rst_n``, ``por_n`` and ``presetn`` (one period) counts from
the mean clock arrival of about 0.6 ns (``flow/tbu/place_syncs.tcl``; run reset-gates).

Power grid. Slice: M1 followpins, M2 rails, M5 and M6 straps, supply pins on M6. Top: M7 straps
over the die onto the slices' M6 and the spine's grid. The static IR-drop limit of 3% per rail is
split into 2.0% in the slice and 1.0% at the top, because the drops of the two levels add.

Clock tree. From ``clk`` a balanced trunk runs along the spine to each column, with one branch
to each slice's clock pin (middle of its pin edge) and leaves to the spine registers, delayed to
match the slices' insertion delay from their timing views.

Measured outline
~~~~~~~~~~~~~~~~

The routed slice of run second-layouts (``runs/second-layouts.rst``) holds 5,505 um2 of
standard cells (taps, fill and decap apart) and 4,517 um2 of SRAMs in a core of 19,458 um2,
51.9% utilization, in a die of 161.3 x 124.7 um. The core is sized at the floorplan for 44% from
the synthesized netlist, because scan, taps, the clock tree and repair add about 8 points. The
top's die is 677.1 x 317.4 um with 8.1 um channels between slices. Both outlines are frozen
with the RTL.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice signal input has an input delay of 364 ps and every signal output an output delay of
364 ps (40% of the period), against ``clk``. Slice outputs come straight from registers and
inputs go into registers through at most a select, so 545 ps remain inside the slice and the top
has 545 ps for a spine hop between a top register and a slice pin.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates and scan flops, so that a later change can be made in metal
alone: a change takes a spare by moving its inputs off the tie net and joining its output to
its own nets, and the spare keeps its name and place. The spares are placed and fixed after
the first global placement, before scan stitching (``flow/common/spare_cells.tcl``, run with
``flow/common/scan_stitch.tcl`` by the hook ``flow/common/place_gp_skip_io_post.tcl``), so
that the second global placement and legalisation place the logic round them and the chains
take the spare flops by location. Spares are counted apart from the synthesis cells: the
synthesis counts of `Size and slice count`_ hold none, and none is logic added to reach a size.

Names and connections:

========================== ============================================================
cells                      names and connections
========================== ============================================================
grid group K               ``spare_gK_<kind>_<n>``, kind the function in lower case
                           (``nand2``, ``ao32``, ``flop``), n counted within the group
dense group K of an area   ``spare_<area>K_<kind>_<n>``, areas ``port``, ``fifo``,
                           ``walker``, ``zstate``
reserved flops             ``spare_rsv_<clock>_<n>``, clocks ``clk``, ``fifo``,
                           ``walker``, ``tile``
tie-low cell of a group    ``spare_<group>_tielo`` on net ``spare_<group>_tie``
spare gate                 every input on its group's tie net, output on no net;
                           gate, tie cell and tie net ``dont_touch``
spare flop                 ``SDFHx1`` of its neighbours' threshold: D on the tie net, SE
                           on ``scan_en``'s net, CLK on the clock net of the registers
                           beside it (before the tree: a clock gate's output or ``clk``),
                           on a scan chain; not ``dont_touch``, since the tree builder
                           must reconnect its clock pin
========================== ============================================================

Slice. The grid is derived from the database (``flow/tbu_slice/spare_grid.tcl``): the core
is cut into 11 x 8 tiles of 14.5 x 15.3 um (``SPARE_GRID_PITCH`` 15 um), and every tile whose
rows are at least half free of the macros, their 1.5 um halos and the pin band holds one group
at the middle of its free rows. The pin band is 5 um deep along the south edge, where the
port buffers sit. 67 tiles hold a group; 21 lie under the macros, their halos or the band. A
grid group holds two NAND2, two NOR2, an AND2, an OR2, an AOI21, an OAI21, an AO21, an AO32,
an OA22, two inverters, a buffer and a scan flop, whose clock is that of the nearest register.

The dense groups and the reserved flops (``flow/tbu_slice/spare_dense.tcl``) lie beside the
registers where the stepping-B change landed. That change synthesised to 12 flops and 33
gates (Stepping-B ECO on the routed slice, ``runs/stepping-b-eco.rst``); each area's groups
hold its functions about twice over:

====== ===================================== ====== ================================== ==========================
area   beside                                groups cells of a group                   the change needs there
====== ===================================== ====== ================================== ==========================
port   ``bc_data_q[288]``                    1      3 BUFx4, 3 BUFx2, 2 INV, NAND2,    4 buffers
                                                    NOR2
fifo   ``u_bc_fifo.entry[0..3][264]``        2      3 AO32, 2 AO21, 5 INV, 2 BUF,      5 INV, 4 AO32, 3 AO21,
                                                    NAND2, NOR2, OR2, flop             1 BUF
walker ``u_walker.queue[0..3][0]``,          2      5 AO32, AO21, OA22, OA331, 5 INV,  5 INV, 5 AO32
       ``u_walker.depth_test``                      BUF, NAND2, NOR2, flop
zstate ``u_zstate.capture_depth_test``,      1      2 OA331, 2 OA22, 2 OR2, AO21,      3 INV, OA22, OA331, OR2
       ``update_depth_test``                        AO32, 3 INV, BUF, NAND2, NOR2,
                                                    flop
zstate ``u_zstate.write_state[0..23]``       1      as above                           (the occluder bits that the
       (occluder bits)                                                                 update stage's flag reaches)
====== ===================================== ====== ================================== ==========================

Reserved flops, each beside the register whose clock it shares (Design review, finding C2):
one on the ungated ``clk`` beside ``bc_data_q[288]``, four on the broadcast
FIFO's gate beside ``u_bc_fifo.entry[0..3][264]``, five on the walker's gate beside
``u_walker.queue[0..3][0]`` and ``u_walker.depth_test``, and two on the tile gate beside
``u_zstate.capture_depth_test`` and ``update_depth_test``. A change takes a flop only onto a
reserved or other spare flop on its partner's clock.

The second global placement starts again from the centre of the core with the pins placed,
so where the first placed a register says little of where it ends up (in the slice of
release 1.1 the registers moved a median of 24 um between the two). The hook therefore runs
the flow's next steps (scan stitching, pin placement, second global placement) on a copy and
takes the registers' positions from it, in three rounds, each with the previous round's spares
in place; the spares are then placed beside those positions.

Figures of the routed slice (run spares-slice, ``runs/spares-slice.rst``):

=============================== ===================================================================
figure                          value
=============================== ===================================================================
groups                          67 grid, 7 dense (port 1, fifo 2, walker 2, zstate 2), and 12
                                reserved flops
spare cells                     1,201: 1,038 gates, 85 scan flops, 78 tie cells
mix                             162 INV, 141 NAND2, 141 NOR2, 85 AO32, 81 BUF, 75 AO21, 73 OA22,
                                73 OR2, 67 AND2, 67 AOI21, 67 OAI21, 6 OA331
spare flops by clock            15 FIFO gate, 15 walker gate, 15 tile gate, 13 replay gate, 12
                                visibility gate, 7 write-queue gate, 8 ``clk`` (12 reserved among
                                them)
share of cells                  2.97% of the 40,407 placed cells (taps and fill apart)
area and share of area          128.0 um2: 2.27% of the 5,635.2 um2 of standard cells, 0.66% of
                                the core
utilization                     52.5% (cells, taps and SRAMs over the core), against 51.9% in
                                release 1.1; the outline goal of 51% to 53% holds
die area                        161.3 x 124.7 um, 20,109 um2, as release 1.1 (frozen outline)
scan                            6,740 flops in 16 chains of at most 422
=============================== ===================================================================

A spare costs utilization at its area alone: 1% of the core is 195 um2, so the slice holds
about 90 um2 more of spares before it passes 53%.

Top. The grid is derived from the spine band alone (``flow/tbu/spare_grid.tcl``): the band's
edges are found from the slice instances, between the north row's lower edge and the south
row's upper edge, less the 4 um die-edge margin at its ends, so that no spare stands in a
channel between slices, which holds only routing and slew repeaters, or in the margin. The
band, x 4.03 to 673.20 um and y 128.68 to 188.68 um, is cut into 33 x 3 tiles of 20.3 x 20.0 um,
and every tile holds one group of the slice's grid mix (two NAND2, two NOR2, two inverters, an
AND2, an OR2, an AOI21, an OAI21, an AO21, an AO32, an OA22, a buffer and a scan flop whose clock
is that of the nearest register). The top has no dense set and no reserved flop: its stepping-B
change rewires the revision field alone.

Figures of the routed top (run spares-top, ``runs/spares-top.rst``; the spare flops' clocks and
the routed top's cells as built again in run release-1.2, with the reset ports' bypass gates
beside their ports):

=============================== ===================================================================
figure                          value
=============================== ===================================================================
groups                          99 grid groups in the spine band
spare cells                     1,584: 1,386 gates, 99 scan flops, 99 tie cells
mix                             198 each of NAND2, NOR2 and INV; 99 each of AND2, OR2, AOI21,
                                OAI21, AO21, AO32, OA22 and BUF
spare flops by clock            37 ``u_wr_merge`` gate, 19 ``u_setup`` gate, 16 ``u_rp_merge``
                                gate, 12 ``u_rd_merge`` gate, 9 ``u_bcast`` gate, 6 ``clk``; none
                                on ``pclk``
share of cells                  3.7% of the routed top's 42,721 cells
area and share of area          166.0 um2: 2.8% of the routed top's 5,877.3 um2 of standard cells
utilization                     78.4% (cells and slices over the core; 78.3% without the spares)
die area                        677.12 x 317.37 um, 214,896 um2, as release 1.1 (frozen outline)
=============================== ===================================================================

The revision field's 32 tie cells (`Revision field`_) are not spares: they are the function's,
and the top places each bit's pair side by side beside the read gate of its used net
(``flow/tbu/place_rev_ties.tcl``), 0.22 um apart (run spares-top).

RTL freeze
----------

The RTL was frozen at commit a04b9c3. A later change to it needs a reason from a report, a
review or a failing test, written in its commit message. The changes since then:

* the power-on clear of the AXI valids, after a failing gate-level run (commit message of the
  change gives the run).

Size and slice count
--------------------

Both levels were synthesized at the slow corner with every register kept (``make synth-slice``
and ``make synth-top``, RTL of the commit that adds this section).

============== ========== ========== ================================================
level          cells      estimate   note
============== ========== ========== ================================================
tbu_slice      30,488     29,000     plus 4 SRAMs; 8,667 um2 with them, 4,256 without
tbu (own)      25,088     17,000     slices apart, ``NUM_SLICES = 8``
tbu (own)      22,716                ``NUM_SLICES = 6``
8 slices       268,992    250,000    ``8 * 30,488 + 25,088``
6 slices       205,644    250,000    ``6 * 30,488 + 22,716``
============== ========== ========== ================================================

``NUM_SLICES = 8`` brings the total nearest 250,000 cells and gives the 32 SRAM macros.

The top is 48% over its estimate. Its registers are mostly wide data held along the spine: the
320-bit broadcast record in setup's output and one copy for each pair of slice columns, the
256-bit R data with one spine copy for each pair of columns, the write merge's address and
256-bit data in each column stage with a skid entry at the AXI port, and a skid entry for each
slice's replay record. The 7,028 registers and the six 16 x 16 multipliers account for most of
the cells. The slice is 5% over, mainly in the two readers (about 9,700 cells together). The
merge chains' later changes, among them a second skid entry at each AXI output, bring the top to
27,259 cells with 7,399 registers and the unit to 270,754 cells (sign-off ``size``, run
chain-rate).

Stepping B
----------

Stepping B is the base design with one functional change: a primitive whose ``discard`` flag is
set never updates the occluder depth. The base revision reads the flag nowhere, so its driver
keeps draws that may discard out of the occluder (``doc/interface.rst``, section Revisions).
Ports and the register map are the same in both revisions. The revision field of ``ID`` reads
``0x0002`` in stepping B (`APB registers`_), so that a driver can tell the revisions apart;
every other register value and every other rule of this specification are the same in both.
At the slice's ports nothing changes: its input ``bc_data[289]``, unread in the base, is read.

Rule
~~~~

In stepping B a tile's occluder becomes ``zmax`` when the tile is fully covered, the primitive
has ``opaque = 1``, ``depth_test = 1`` and ``discard = 0``, and ``zmax < occluder``. A primitive
with ``discard = 1`` is binned as before: its entries are appended, and the tile's offset, count
and overflow follow the same rules, so both revisions write the same list lines. Only the
occluders differ, and with them the visibility bitmaps, the replay records and ``REPLAYED``.

Two cases follow from the rule. An entry dropped for overflow updates the occluder only when
``discard = 0``, but the occluder of a truncated tile reaches no output, since all its entries
are visible. A primitive with the depth test off never updates the occluder in either revision,
whatever its ``discard`` flag.

Path of the flag
~~~~~~~~~~~~~~~~

The flag enters as ``prim_data[194]``, and setup sends it in every broadcast record as
``bc_data[289]``. The top and the first three slice stages already carry it in the base RTL.
Stepping B adds the bit to each entry of the walker's tile queue and to the tile pipeline's
capture and update stages, where it gates the occluder update:

================================= ============ ============== ==============================
register                          clock        base           stepping B
================================= ============ ============== ==============================
``bc_data_q[289]``                ``clk``      in RTL, unread read
broadcast FIFO, 4 entries         FIFO gate    in RTL, unread read
walker record ``discard``         walker gate  in RTL, unread read
tile queue, 4 entries             walker gate  absent         added
``capture_discard``               tile gate    absent         added
``update_discard``                tile gate    absent         added
================================= ============ ============== ==============================

The flag travels with its own tile through the queue, the capture and the update stage. The
update enable is ``full && opaque && depth_test && !discard && zmax < occluder`` on the update
stage's fields, inside the bypass loop (update, write, forward into capture). The loop itself is
unchanged: it forwards the state word that the previous operation wrote, so a discard primitive
two cycles behind an occluder on the same tile sees that occluder and keeps it, and an occluder
two cycles behind a discard primitive sees the state word that the discard primitive left as it
was. The new input arrives from a register at the start of the cycle, beside the 24-bit compare
that sets the loop's delay.

The first estimate of three flops assumed one tile register between the walker and the tile
pipeline. The design holds accepted tiles in a four-entry queue, so the flag needs a bit in each
entry, and the RTL change adds six flops: four in the queue, one in capture, one in update. The
flag is the queue entry's most significant field, so that every other field keeps the bit
positions, and its registers the names, that they have in the base netlist, which the layout
change and its equivalence check pair by name. The
netlist gains twelve, because synthesis removes registers whose outputs nothing reads: the base
netlist has no ``bc_data_q[289]``, no discard bit in the four FIFO entries and no walker
``discard`` register, and stepping B makes all six live again. Slice synthesis in run
release-1.0 (``make synth-slice`` and ``make synth-slice-b``) gives 6,655 flops for the base and
6,667 for stepping B (figure ``registers`` of the sign-off runs ``build/signoff/tbu_slice`` and
``build/signoff/tbu_slice_b``, equal to the flop cells of the two netlists), and the ECO's
change check (``build/stepping_b/eco/change.txt``) finds that the twelve new names are exactly
those above. The new sinks fall on four clocks: one on ``clk``, four on the FIFO gate, five on
the walker gate and two on the tile gate.

The first estimate of the logic besides the flops was about 15 cells: the FIFO's shift and load
selects, the queue's write selects, a four-way select at the queue head, the walker register's
load select, and one more input of the update enable. The ECO placed 33 gates (run stepping-b-eco,
the same again in run release-1.0, ``build/stepping_b/eco/eco.log``), because it copies every
gate that feeds a depth-test register, input and hold buffers included: 31 copied gates (12
inverters, 9 ``AO32``, 3 ``AO21``, an ``OA331``, an ``OA22`` and 5 buffers, four of them the
input and hold buffers of bit 289), and the ``OR2`` and inverter that gate the update stage's
depth-test flag. With the twelve flops that makes 45 cells in each slice, against the 300 that
may be added or moved.

From release 1.2 the change is made in metal alone (``flow/stepping_b/eco.tcl``, run
stepping-b-metal): the same twelve flops and 33 gates are taken from the spare cells of the
routed base slice (`Spare cells`_), each flop from a spare on its partner's clock (the twelve
reserved flops), each gate from a free spare of its function near its loads, and only nets are
reconnected and routed again. No cell is added, removed, resized or moved, and the fill stays:
0 of the 300 cells.

Reserves of the base slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made on the routed base slice. Its floorplan, macros, pins and clock tree stay as
they are, at most 300 cells may be added or moved in each slice, and new flops join existing
clock leaves and scan chains (the statement of work, Requirements: tile binning unit with
early-Z visibility, section ECO). The base slice keeps these reserves for the change, as the
architecture plan sets them (Tile binning unit: architecture plan, section 7, Stepping B):

======================================== ==================================================
reserve                                  limit
======================================== ==================================================
setup slack of the bypass loop at SS     at least 40 ps
placement density around ``zstate``      below 65%
clock leaf buffers of the new flops      room for three more sinks (for the first estimate
                                         of three flops)
scan chains                              at most 497 flops, so that 500 hold after the change
======================================== ==================================================

The reserves read on the routed base slice, judged for the twelve flops that the change needs,
are in ``runs/stepping-b-reserves.rst``.

Revision field
~~~~~~~~~~~~~~

``ID[15:0]`` is not a constant of the read logic: ``apb_regs`` reads it from the wrapper
``rev_ties`` (``rtl/top/rev_ties.sv``, instance ``u_apb_regs.u_rev_ties``), in the ``pclk``
domain beside the APB read multiplexer. For each bit ``i`` the wrapper holds a tie-high cell
``g_bit[i].u_tie_high`` (``TIEHIx1_ASAP7_75t_R``, output ``H`` on net ``g_bit[i].tie_high``)
and a tie-low cell ``g_bit[i].u_tie_low`` (``TIELOx1_ASAP7_75t_R``, output ``L`` on net
``g_bit[i].tie_low``). The wrapper's parameter ``REVISION`` wires each bit to one of the two
outputs; the other output is left open. Synthesis keeps both cells of every bit and both nets
(``keep`` attributes in the wrapper), so the read multiplexer takes each bit of ``ID`` from its
tie net into ``apb_prdata[i]`` and never folds the value into its logic: the synthesized top
holds the 32 cells under their names, ``u_apb_regs.u_rev_ties.g_bit[0].u_tie_high`` to
``u_apb_regs.u_rev_ties.g_bit[15].u_tie_low``.

The base sets ``REVISION`` to ``0x0001`` and reads ``0x7B1A0001``. Stepping B's patch (last hunk
of ``eco/stepping_b.patch``) sets it to ``0x0002``, so the patched top reads ``0x7B1A0002``.
Bits 0 and 1 of the value change, so only the read data of ``apb_prdata[0]`` and
``apb_prdata[1]`` for address ``0x000`` differ, in the ``pclk`` domain. No register is added or
removed, and no ``clk`` path changes. In the RTL the two revisions differ only in which
output of the pair drives bits 0 and 1.

A stepping changes the field in metal alone: on a copy of the routed base top, each changed
bit's wire moves from one output of its pair to the other, and no cell is added, removed,
resized or moved. This needs both cells of every pair in the base layout, placed side by side
and on their own nets. The floorplan's tie-fanout repair remakes every tie cell that is not
``dont_touch`` beside its load and deletes the unused one, so the layout must make the 32 cells
and their nets ``dont_touch`` before that repair.

In release 1.1 the field was a constant of the RTL, folded by synthesis into the read logic, and
the stepping-B top was made by a layout ECO on a copy of the routed base top
(``flow/stepping_b/top_eco.tcl``). Seven cells in the APB read path were placed beside the APB
logic and routed incrementally: three OR4, a NOR3 and an OR3 decoded ``apb_paddr == 0x000``, an
AND2 cleared the read value of bit 0 there and an OR2 set that of bit 1. The top's wires were
kept clear of the shapes that the stepping-B slice's abstract adds at the slice edge (19 nets
routed again), and the cells of the broadcast of ``bc_data[289]``, which the base top left
untimed, were sized where the stepping-B slice's views found it short (five cells). Outline,
pins, pin order, the placement of the slices (the top's macros) and the clock tree stay as in
the base top. Its slices are the stepping-B slice, whose pins and outline are the base slice's.

From release 1.2 the stepping-B top is the base top with bits 0 and 1 moved to the other cell
of their pairs, and nothing else resized or placed (run spares-top). The base top therefore
times the broadcast of ``bc_data[289]`` itself, as it does the other broadcast bits: its SDC
gives each slice pin of bit 289 an output delay that leaves the slice's input budget of 364 ps
from the mean clock arrival (``constraints/tbu_func.sdc``), because the stepping-B slice reads
that pin and the stepping-B top may not be resized.

Sources and checks
~~~~~~~~~~~~~~~~~~

The base sources stay as they are. ``eco/stepping_b.patch`` holds the RTL change, and
``make stepping-b-src`` applies it to a copy in ``build/stepping_b/src``. The testbench, the
model and the cases are shared: ``model/tbu_model.py`` takes the revision, ``model/gen_cases.py``
writes stepping B's expected results into ``tests/cases/NAME_b/`` wherever they differ from the
base's, and the bench reads them with ``+stepping=B``. ``designs/tbu_b.json`` and
``designs/tbu_slice_b.json`` name the patched copy and add that argument to every run, and
``make bench-b`` runs the bench on the copy. The Verification document, section Stepping B,
gives the runs and their results.

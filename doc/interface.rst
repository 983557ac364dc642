Interface
=========

This page gives what you see at the ports and registers of ``tbu``: the signals, their
handshakes, and the outcome wherever two requests meet on one address or resource. Formats of
the primitive record, the lists, the bitmaps and the replay records, and the register map, are
in the specification (``doc/plan.rst``), sections Primitive record, List format, Visibility,
Replay and APB registers.

Ports
-----

================== ====== ======= ===============================================================
port               dir    width   meaning
================== ====== ======= ===============================================================
clk                in     1       core clock, 1.1 GHz
rst_n              in     1       core reset, asynchronous, low active
por_n              in     1       power-on reset of the core domain, asynchronous, low active
pclk               in     1       APB clock, 100 MHz, asynchronous to ``clk``
presetn            in     1       APB reset, asynchronous, low active
scan_en            in     1       scan shift enable; 0 in functional mode
test_mode          in     1       test mode: resets from the raw ports; 0 in functional mode
scan_in            in     144     scan chain inputs (128 + 16 with 8 slices, 112 with 6)
scan_out           out    144     scan chain outputs
prim_valid         in     1       primitive record valid
prim_ready         out    1       primitive record accepted when both are 1
prim_data          in     256     primitive record
m_axi_aw*          out            AXI4 write address (``awready`` in)
m_axi_w*           out            AXI4 write data (``wready`` in)
m_axi_b*           in             AXI4 write response (``bready`` out)
m_axi_ar*          out            AXI4 read address (``arready`` in)
m_axi_r*           in             AXI4 read data (``rready`` out)
replay0_valid      out    1       replay record valid, even slices
replay0_ready      in     1       replay record accepted when both are 1
replay0_data       out    64      replay record
replay1_*                         the same for odd slices
apb_*              in/out         APB3 slave, ``pclk`` domain
apb_irq            out    1       ``IRQ_STATUS[0] & IRQ_ENABLE[0]``, ``pclk`` domain
================== ====== ======= ===============================================================

Every output is driven from a register. A valid/ready pair transfers on a rising edge of
``clk`` where both are 1. ``prim_ready`` and ``replay*_valid`` never depend on the same cycle's
``prim_valid`` or ``replay*_ready``.

Primitive port
--------------

``prim_ready`` is 1 only during a ``bin`` pass, out of reset, before the record with ``last`` is
accepted, and while the broadcast has room. The port accepts one record a cycle while setup
drops the records (null, off screen, zero area, culled). Every other record waits for a credit of
every slice, and a credit returns six cycles after its record was sent, so such records are
accepted at most four in six cycles. ``prim_valid`` and ``prim_data`` may change while
``prim_ready`` is 0; the record on the port at the accepting edge is taken. A record accepted with ``last = 1`` ends the pass's input: ``prim_ready`` stays 0 until
the next ``bin`` command. A pause of any length in ``prim_valid`` does not end the pass.

AXI4 manager port
-----------------

=========== =====================================================================
signal      value
=========== =====================================================================
AxLEN       0 (one beat)
AxSIZE      5 (32 bytes)
AxBURST     1 (INCR)
AxID        ``{1'b0, slice}``
AxADDR      32-byte aligned
WSTRB       all ones
WLAST       1
RREADY      1 out of reset
BREADY      1 out of reset
=========== =====================================================================

The unit writes list lines and bitmap words and reads them back; it never reads an address that
it has written in the same pass, and a pass that reads (visibility, replay) starts only after
every write of the slice has returned its B, so the L2 needs no ordering between IDs. Reads of
one slice use one ID and are taken in order of issue. Writes from different slices interleave in
any order. An AW may be accepted before or after its W. An error response is counted and the
pass goes on.

Replay ports
------------

Each replay port carries the visible entries of four slices (even slices on ``replay0``, odd on
``replay1``). Records of one slice keep the slice's order (local tile order, then list order).
Records of different slices interleave in any order. ``replay*_ready`` may be held low for any
time; the pass then waits.

APB port
--------

Accesses follow APB3. ``apb_pready`` is 1 in the access phase of every access except a ``CMD``
write that is taken, which waits until the core has acknowledged the command (a few ``clk`` and
``pclk`` cycles).

Where requests meet
-------------------

=================================================== ===========================================
case                                                outcome
=================================================== ===========================================
Two primitives on one tile, back to back            Both entries are appended in order of
                                                    arrival, and the occluder sees both.
A primitive with ``discard = 1`` and an occluder    Base: either may set the occluder, and the
on one tile, back to back, in either order          nearer wins. Stepping B: only the one with
                                                    ``discard = 0`` can set it.
Two tiles of one combiner slot (``l`` and ``l+64``)  The first tile's open line is written to
in alternation                                      memory when the second takes the slot; the
                                                    first tile's next entry opens its next line.
APB write to a configuration register during a pass The running pass keeps the values captured
                                                    with its command; the next command uses the
                                                    new ones.
``CMD`` write while ``busy = 1``                    ``apb_pslverr = 1``, no effect.
``CMD`` write while the core is in reset            ``apb_pslverr = 1``, no effect.
``CMD`` write of an undefined code                  ``apb_pslverr = 1``, no effect.
``IRQ_STATUS`` write of 1 in the cycle a done event The done event wins: ``IRQ_STATUS[0]``
arrives                                             stays 1.
Visibility and replay of the same tile              Cannot overlap: one pass runs at a time, and
                                                    replay reads the bitmaps that the finished
                                                    visibility pass wrote.
Two slices' requests on AW or AR in one cycle       Both are issued, in an order left to the
                                                    merge; no slice waits for ever.
Two slices' records for one replay port             Interleaved, each slice's order kept.
``rst_n`` falling with an AW accepted and its W     The W beat is sent with its data before
not yet accepted                                    the internal reset; B is awaited.
``rst_n`` falling with reads outstanding            The R beats are accepted and discarded.
``presetn`` during a pass                           The pass continues; ``busy`` reads 1 until
                                                    it ends; no interrupt is raised by it.
Access in the first cycle after a reset ends        Served as in normal operation: the
                                                    primitive port opens only after a ``bin``
                                                    command, the APB port takes the access.
=================================================== ===========================================

Revisions
---------

The unit is built in two revisions, the base revision and stepping B, with the same ports and
register map. They differ in what the ``discard`` bit of the primitive record
(``prim_data[194]``) does, and in the revision field of ``ID``. Setup passes the bit to every
slice as ``bc_data[289]`` of the broadcast record, an input of the hardened slice in both
revisions.

=========== ============== ================================ ==================================
revision    ``ID``         ``prim_data[194]`` and           what changes at the ports
                           ``bc_data[289]``
=========== ============== ================================ ==================================
base        ``0x7B1A0001`` carried to the slice and read by nothing but ``ID``
                           no logic there
stepping B  ``0x7B1A0002`` read: a primitive with           ``ID``; entries behind such a
                           ``discard = 1`` never updates a  primitive may stay visible: more
                           tile's occluder                  replay records and a higher
                                                            ``REPLAYED``, other bitmap words
=========== ============== ================================ ==================================

For one primitive stream both revisions write the same list lines, in the same order.

``ID[31:16]`` is the part field, ``0x7B1A`` in both revisions, and ``ID[15:0]`` the revision
field. Match the part field alone, then read the revision field to tell the revisions apart. A
driver that compared the whole word with ``0x7B1A0001`` would refuse a stepping-B part, which is
why the part field is matched on its own.

The revision field is metal-programmable. Each of its 16 bits has a tie-high and a tie-low cell
of its own and is wired to one of them; the other cell's output is left open. A later stepping
that changes the field moves each changed bit's wire to the other cell of its pair, in metal
alone: no cell is added, removed or moved. Stepping B's field differs from the base's in bits 0
and 1.

What a driver does with visibility and discard depends on the revision. A draw has visibility on
when its records are sent with ``opaque`` and ``depth_test`` as the draw has them, so that a
primitive that covers a whole tile can set the tile's occluder.

* Base (revision ``0x0001``). The unit ignores ``discard``. With visibility on, a primitive that
  may discard still sets a fully covered tile's occluder to its ``zmax``, and the visibility pass
  culls every entry behind it, although the shader may have discarded the pixels in front of
  them. For example, a discard cover with ``zmax = 0x100000`` sets the occluder to
  ``0x100000``, and an opaque entry behind it with ``qz = 0x30`` (above
  ``occluder[23:16] = 0x10``) is culled. The pixels that the shader discards then show nothing
  behind them. On the base, keep visibility off for every draw that may discard: send its
  records with ``opaque = 0``, so that they never set an occluder and their own entries are
  still tested against other draws' occluders. With ``depth_test = 0`` they never set one
  either, but their entries get ``qz = 0`` and are never culled.
* Stepping B (revision ``0x0002``). A primitive with ``discard = 1`` never sets an occluder,
  whatever its ``opaque`` and ``depth_test``. You need not turn visibility off for draws that
  may discard. Send their records with ``discard = 1`` and their other flags as they are.

Idle
----

While the unit idles (no pass runs, no transfer is queued or outstanding and the core is out of
reset), every clock gate of the unit is closed, each slice's branch gate at the spine among them:
the slices' clocks stop at the spine, and only the top's clock trunk and its delay chains, the
gates' enable registers and the top registers on the ungated ``clk`` run. A command, a core or
power-on reset, or ``scan_en = 1`` opens the gates again; nothing at the ports waits for them.
The rule for each slice's gate and the reason for each of its terms are in the specification,
section Clock gating, Slice branch gates. A command reaches the slices two ``clk`` cycles after
it is taken in ``clk`` (one more than in release 1.2), and the primitive port opens with it.

Resets
------

The reset sequence and the minimum reset lengths are in the specification, sections Core reset
sequence, Minimum reset lengths and Reset alone and crossings. While the core is in reset,
``prim_ready = 0`` and ``replay*_valid = 0``; AXI requests are only those of the drain.

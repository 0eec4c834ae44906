Tuskegee-CIIP interface
=======================

You drive the engine with four valid/ready streams on the core clock and
configure it over AHB-Lite on the fabric clock. This document gives every
port, the stream formats, the registers, what each reset does, and the
outcome wherever two requests meet on one address or resource. The function
itself is in the Tuskegee-CIIP specification.

Ports
-----

Sample ``i`` of a 160-bit word is bits ``[10i+9:10i]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - Command stream handshake
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - west
     - Command beat
   * - ``inter_valid``, ``inter_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - Inter stream handshake
   * - ``inter_data``
     - in
     - 160
     - ``clk``
     - west
     - Inter template block or inter prediction tile
   * - ``nbr_valid``, ``nbr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - north
     - Neighbor stream handshake
   * - ``nbr_data``
     - in
     - 160
     - ``clk``
     - north
     - Neighbor packet beat
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - Prediction stream handshake
   * - ``pred_data``
     - out
     - 160
     - ``clk``
     - east
     - Sixteen blended samples
   * - ``hclk``
     - in
     - 1
     -
     - north
     - Fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - Register block reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - north
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - north
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48, 48
     - ``clk``, ``hclk``
     - south
     - Scan chain ends. Chain 47 is on ``hclk``, the others on ``clk``.

The prediction pins mirror the inter pins bit for bit. ``pred_data[n]``
sits on the east edge at the same offset from the south edge as
``inter_data[n]`` on the west edge, and likewise for the handshake pins.

Streams
-------

A beat transfers at a rising edge of ``clk`` where valid and ready are both
1. A sender holds its data and valid until the beat transfers, and its valid
never waits for ready. The engine's ready and valid outputs are registered.

Commands
~~~~~~~~

A command is two 64-bit beats. Bit 63 marks the first beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[1:0]``
     - Width code, ``W = 8 << code``
   * - 0
     - ``[3:2]``
     - Height code, ``H = 8 << code``
   * - 0
     - ``[6:4]``
     - Number of modes minus 1 (1 to 8 modes)
   * - 0
     - ``[62:7]``
     - Reserved, send 0
   * - 0
     - ``[63]``
     - 1
   * - 1
     - ``[7i+6:7i]``
     - Mode ``i`` of the list, ``i`` = 0..7; unused entries are ignored
   * - 1
     - ``[62:56]``
     - Reserved, send 0
   * - 1
     - ``[63]``
     - 0

Mode 0 is planar, 1 is DC, and 2 to 66 are angular. A mode code of 67 to
127 is taken as planar. A beat with bit 63 at 0 that arrives where a first
beat is expected is accepted and dropped, so the queue finds the next
command after a partner restarts.

The queue holds two commands. ``cmd_ready`` is 0 while it is full, while
the core is in reset, and until the core has its configuration. Otherwise
it is 1.

Neighbor packets
~~~~~~~~~~~~~~~~

Each CU has one neighbor set of three packets, sent in command order: the
template part, the luma part and the chroma part. A packet is a header beat
followed by data beats.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[1:0]``
     - Part: 0 template, 1 luma lines, 2 chroma lines; 3 is reserved
   * - ``[3:2]``
     - Width code of the CU
   * - ``[5:4]``
     - Height code of the CU
   * - ``[159:6]``
     - Reserved, send 0

A line of ``N`` samples (index 0 to ``N-1``) is sent as ``ceil(N/16)``
beats, sample ``k`` in beat ``k/16`` at sample position ``k % 16``. Positions
past the end of the line are ignored. A template block is one beat with
``B[r][c]`` at position ``8r + c``.

.. list-table::
   :header-rows: 1

   * - Part
     - Data beats in order
     - Beats for an 8x8 CU
   * - 0, template
     - ``At`` (``W+H+5`` samples), ``Lt`` (``W+H+5``), the reconstructed
       template blocks in template order
     - 6
   * - 1, luma lines
     - ``A`` (``W+H+1``), ``L`` (``W+H+1``)
     - 4
   * - 2, chroma lines
     - Cb ``Ac`` (``Wc+2``), Cb ``Lc`` (``Hc+2``), Cr ``Ac``, Cr ``Lc``
     - 4

The neighbor writer counts the parts of each set itself and does not check
the part field. It sizes each packet from its header, and the header's sizes
must equal the command's. Otherwise the samples of that CU are unspecified,
while every stream keeps its beat count.

The engine starts a CU once its template part is resident. It waits for the
luma part before the luma tiles and for the chroma part before the chroma
tiles, so the decoder can send the luma lines after the previous CU's
reconstruction.

Inter stream
~~~~~~~~~~~~

For each command, in command order, the inter stream carries the
inter-predicted template blocks in template order (``W/8 + H/8`` beats, each
with ``B[r][c]`` at position ``8r + c``), then
the inter prediction in 4x4 tiles: the luma tiles in raster order of tiles,
then the Cb tiles, then the Cr tiles. Sample ``i`` of a tile is at row
``i / 4`` and column ``i % 4`` of the tile. An 8x8 CU has 2 + 4 + 1 + 1 = 8
beats. ``inter_ready`` stays 0 until the command of those beats is in the
queue.

Prediction stream
~~~~~~~~~~~~~~~~~

Each CU leaves as ``(W*H + 2*Wc*Hc) / 16`` beats: the luma samples in raster
order, 16 consecutive samples a beat, then Cb and Cr likewise. An 8x8 CU is
six beats. ``pred_valid`` stays 1 while ``pred_ready`` is 0, and the engine
stalls behind it.

Registers
---------

The register block is an AHB-Lite subordinate on ``hclk``. A transfer is
taken in its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are 1.
Every access is a 32-bit access to the word at ``haddr[11:2]``; ``hsize`` and
``haddr[1:0]`` are ignored. Accesses complete with no wait state, except reads
of ``CU_DONE``, which wait for the core. While ``clk`` is stopped, such a
read waits and holds the bus until ``clk`` runs again or ``hresetn`` ends
it. An ERROR response is the usual two
cycles, ``hreadyout`` 0 then 1 with ``hresp`` 1 in both.

The table gives the register map of release 1.1. Release 1.0 (layout r14) has
the same map without ``VERSION``, so in release 1.0 offset
0x014 is RAZ/WI like the other unused offsets.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43494950
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000001
     - ``[0]`` FUSE_EN, ``[6:4]`` W_FORCE; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - follows the core
     - ``[0]`` CORE_RESET, ``[1]`` CONFIG_PENDING
   * - 0x00C
     - ``CU_DONE``
     - RO
     - 0
     - CUs whose last prediction beat has left since the core's reset
   * - 0x010
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x014
     - ``VERSION``
     - RO
     - 0x00010001
     - ``[31:16]`` major release, ``[15:0]`` minor release. Added in
       release 1.1.
   * - others
     -
     - RAZ/WI
     -
     - Read 0 with OKAY, writes ignored

FUSE_EN enables fusion of the two best modes. W_FORCE, when not 0, replaces
the derived blend weight.

``VERSION`` reads 0x00010001 in release 1.1 (major 1, minor 1) in every
transfer, the first one after either reset included. A write to ``VERSION``
is ignored with an OKAY response and changes no other register. Offsets from
0x018 up stay RAZ/WI.

CORE_RESET is 1 from the time the core enters reset until it has received
its configuration after the reset. CONFIG_PENDING is 1 while a configuration
transfer to the core is in flight, from the data phase of the ``CONFIG``
write on, so a read right behind the write sees it. The configuration
waiting for the core during its reset counts as pending. Through
``hresetn``, ``STATUS`` follows the core. In the first cycle after
``hresetn`` rises, CONFIG_PENDING can read 0. From the next cycle it is 1
until the reset value of ``CONFIG`` has landed. During a core reset
``STATUS`` reads 0x3, or 0x1 in that first cycle after ``hresetn``.

The core keeps its own copy of ``CONFIG``. The register block sends the
whole register to the core after every write of it, after ``hresetn``, and
whenever the core reports that it needs it after its own reset. The transfer
is a four-phase handshake with held data, so the core ends with the last
value written.

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least three ``clk`` cycles, with ``clk``
running, because it acts only at rising edges of ``clk``. While ``clk`` is
stopped, ``rst_n`` changes no output. Within three
rising edges of ``clk`` after it falls, ``cmd_ready``, ``inter_ready``,
``nbr_ready`` and ``pred_valid`` are 0, each falling at a clock edge. Beats
taken before that are dropped with the work in flight: every partly received
command, neighbor set and inter CU, and every CU not yet sent whole. A CU
whose prediction had started leaves no further beats.

Every partner restarts its stream at a unit boundary: the command stream at
a first beat, the neighbor stream at the header of a template part, and the
inter stream at the first template block of the first command sent after the
reset. Partners drop any beat that they were holding.

``nbr_ready`` rises at the third ``clk`` edge after ``rst_n`` rises, or at
the fourth if the reset synchronizer resolves late, and a header is taken
from the next edge on. ``cmd_ready`` stays 0 until the configuration lands:
within 6 ``hclk`` cycles after ``rst_n`` rises (at most 4 ``hclk`` plus 7
``clk`` cycles, the most after the shortest reset), if
``STATUS``.CONFIG_PENDING was 0 when ``rst_n`` fell and ``CONFIG`` is not
written until ``cmd_ready`` rises; otherwise within 15 ``hclk`` cycles (at
most 11 ``hclk`` plus 15 ``clk`` cycles) after the later of ``rst_n`` rising
and the data phase of the last ``CONFIG`` write, since a transfer then open
may carry an earlier value and the last one is sent after it. The first
command is taken in the first cycle that ``cmd_ready`` is 1. ``CU_DONE``
returns to 0.

While ``STATUS``.CORE_RESET is 1, a read of ``CU_DONE`` gets an ERROR
response, and a read already waiting for the core is ended with ERROR. The
register block starts sending ``CONFIG`` after a core reset no earlier than the
``hclk`` cycle in which it ends such a read with ERROR, so ``cmd_ready`` rises
after that response. All other registers
answer normally, and a ``CONFIG`` write is kept and sent once the core is out
of reset.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

While ``hresetn`` is low the registers return to their reset values,
``hreadyout`` is 1, ``hresp`` is 0 and ``hrdata`` is 0. The core keeps
running. A read of ``CU_DONE`` in flight is abandoned. Once ``hresetn`` is 1
the block sends the reset value of ``CONFIG`` to the core, which takes it at
its next CU. CUs taken more than 16 ``hclk`` cycles after ``hresetn`` rises
use the reset value. A transfer in the first cycle after ``hresetn`` rises is taken
normally.

Outcomes of meeting requests
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CONFIG`` written while a CU is in flight
     - The CU finishes with the configuration that it sampled when it was
       taken. CUs taken more than 16 ``hclk`` cycles after the write's data
       phase use the new value. For a CU taken in between, the order is free.
       With its command queued and no CU in flight, a CU is taken within 10
       cycles of the last beat of its template part. If ``clk`` is stopped
       after the write, the 16 ``hclk`` cycles count from its restart.
   * - Two ``CONFIG`` writes in quick succession
     - The core ends with the second value. It may never see the first.
   * - A ``CU_DONE`` read as a CU completes
     - The read returns the count before or after that CU. The order is free.
   * - A ``CU_DONE`` read while the core is in reset, or ``rst_n`` falling
       during the read
     - ERROR response. The core's answer is held four ``hclk`` cycles before
       it is returned, so that a reset can still end the read. If ``rst_n``
       falls in the last two ``hclk`` cycles of the read, the read returns
       OKAY with the count from before the reset. If it falls more than five
       cycles before the read ends, the read gets ERROR. In between, either
       outcome can occur.
   * - ``pred_ready`` low for a long time
     - The engine stalls with no loss. The neighbor, inter and command streams
       back up as their stores and queue fill.
   * - A neighbor write and an engine read at one neighbor or template store
       in the same cycle
     - The read goes first, and ``nbr_ready`` holds the beat. The same applies
       to the inter writer and the inter window.
   * - Neighbor set for a CU whose predecessor is still in flight
     - It is written into free space in the neighbor store and waits there.
       ``nbr_ready`` is 0 while the store lacks space.

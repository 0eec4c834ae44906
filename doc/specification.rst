Tuskegee-CIIP specification
===========================

Tuskegee-CIIP computes the combined inter-intra prediction (CIIP) of every
coding unit (CU) that the decoder codes with combined prediction. The intra
part is derived by template matching: each candidate mode of the command
predicts the CU's L-shaped template, the two modes with the lowest SATD are
fused, and the template costs of the intra and inter predictions set a blend
weight. Every output sample is bit-exact against the C reference model, which
follows this document.

The block is one flat macro, ``ciip_top``, placed three times in the
decoder's array. This document gives the function, the pipeline and its
latency, the memories, clocking and resets, and the floorplan. The ports,
stream formats and registers are in the Tuskegee-CIIP interface document.

Notation
--------

Samples are 10-bit unsigned integers. ``Clip1(v)`` limits ``v`` to 0..1023.
``>>`` is an arithmetic shift, so it rounds towards minus infinity on negative
values, and ``&`` acts on the two's-complement value. ``/`` is integer division of non-negative values.

A CU is ``W`` by ``H`` luma samples with ``W`` and ``H`` in {8, 16, 32, 64},
and the format is 4:2:0, so each chroma block is ``Wc = W/2`` by
``Hc = H/2``. Positions ``(x, y)`` count from the CU's top-left sample, with
``x`` to the right and ``y`` down. ``P(x, y)`` is a reconstructed sample of
the picture.

Reference lines
---------------

The decoder sends every reference sample that the engine reads, with
unavailable samples already substituted. Each line starts with its corner
sample at index 0, and a read past the last index returns the last sample.

.. list-table::
   :header-rows: 1

   * - Line
     - Samples
     - Last index ``E``
   * - Luma above ``A``
     - ``A[k] = P(k-1, -1)``
     - ``W + H``
   * - Luma left ``L``
     - ``L[k] = P(-1, k-1)``
     - ``W + H``
   * - Template above ``At``
     - ``At[k] = P(k-3, -3)``
     - ``W + H + 4``
   * - Template left ``Lt``
     - ``Lt[k] = P(-3, k-3)``
     - ``W + H + 4``
   * - Chroma above ``Ac`` (Cb and Cr each)
     - ``Ac[k] = Pc(k-1, -1)``
     - ``Wc + 1``
   * - Chroma left ``Lc`` (Cb and Cr each)
     - ``Lc[k] = Pc(-1, k-1)``
     - ``Hc + 1``

The corner appears in both lines of a pair. The decoder sends the same value
twice. The engine reads the above line's corner in vertical modes (34 to 66)
and the left line's corner in horizontal modes (2 to 33),
and ignores the other copy.

Note that these lengths cover every angle of every CU shape, because
wide-angle mapping is not applied. An 8x64 CU in mode 66 reads ``A`` up to
index 72.

Prediction of a block
---------------------

One process predicts three kinds of block: the luma CU (``nW = W``,
``nH = H``, lines ``A`` and ``L``), its template region (lines ``At`` and
``Lt``) and each chroma block (planar only, lines ``Ac`` and ``Lc``). In the
formulas ``top[i] = above[i + 1]`` and ``left[j] = left_line[j + 1]``.

Angular modes
~~~~~~~~~~~~~

Modes 2 to 66 follow the intra sample prediction process of ITU-T H.266
(Versatile Video Coding), section "Specification of the INTRA_ANGULAR2..
INTRA_ANGULAR66 intra prediction modes", with reference line index 0 and with
these restrictions: no wide-angle mapping, no reference smoothing, no PDPC,
the 4-tap cubic filter ``fC`` for every block size and mode, and a projected
side index clamped to the side line's last index ``E`` rather than to the
block's side.

The angle ``a`` of each mode is:

.. list-table::
   :header-rows: 1

   * - Modes
     - Angles
   * - 2 to 18
     - 32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0
   * - 19 to 34
     - -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32
   * - 35 to 50
     - -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0
   * - 51 to 66
     - 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32

For ``|a|`` > 0 the inverse angle is ``inv = round(16384 / |a|)``:

.. list-table::
   :header-rows: 1

   * - ``|a|``
     - 1, 2, 3, 4, 6, 8, 10, 12
   * - ``inv``
     - 16384, 8192, 5461, 4096, 2731, 2048, 1638, 1365
   * - ``|a|``
     - 14, 16, 18, 20, 23, 26, 29, 32
   * - ``inv``
     - 1170, 1024, 910, 819, 712, 630, 565, 512

In a vertical mode (34 to 66) the main line is the above line and the side
line is the left line, ``n1 = nW``, ``n2 = nH``, and the sample at ``(x, y)``
is computed with ``i = x`` and ``j = y``. In a horizontal mode (2 to 33) the
main line is the left line, the side line is the above line, ``n1 = nH``,
``n2 = nW``, ``i = y`` and ``j = x``.

The reference array ``ref`` is:

- ``ref[k] = main[min(k, E)]`` for ``k >= 0``
- ``ref[-n] = side[min((n * inv + 256) >> 9, E)]`` for ``n = 1..n2``, only
  when ``a < 0``

Each sample is then:

- ``iIdx = ((j + 1) * a) >> 5`` and ``iFact = ((j + 1) * a) & 31``
- ``s = fC[iFact][0] * ref[i + iIdx] + fC[iFact][1] * ref[i + iIdx + 1] +
  fC[iFact][2] * ref[i + iIdx + 2] + fC[iFact][3] * ref[i + iIdx + 3]``
- ``pred = Clip1((s + 32) >> 6)``

The side index is at least 1, because ``inv`` is at least 512, so the side
line's corner is never read. The filter ``fC`` is:

.. list-table::
   :header-rows: 1

   * - ``iFact``
     - ``fC``
     - ``iFact``
     - ``fC``
   * - 0
     - 0, 64, 0, 0
     - 16
     - -4, 36, 36, -4
   * - 1
     - -1, 63, 2, 0
     - 17
     - -4, 33, 39, -4
   * - 2
     - -2, 62, 4, 0
     - 18
     - -4, 30, 42, -4
   * - 3
     - -2, 60, 7, -1
     - 19
     - -4, 29, 44, -5
   * - 4
     - -2, 58, 10, -2
     - 20
     - -4, 28, 46, -6
   * - 5
     - -3, 57, 12, -2
     - 21
     - -3, 24, 49, -6
   * - 6
     - -4, 56, 14, -2
     - 22
     - -2, 20, 52, -6
   * - 7
     - -4, 55, 15, -2
     - 23
     - -2, 18, 53, -5
   * - 8
     - -4, 54, 16, -2
     - 24
     - -2, 16, 54, -4
   * - 9
     - -5, 53, 18, -2
     - 25
     - -2, 15, 55, -4
   * - 10
     - -6, 52, 20, -2
     - 26
     - -2, 14, 56, -4
   * - 11
     - -6, 49, 24, -3
     - 27
     - -2, 12, 57, -3
   * - 12
     - -6, 46, 28, -4
     - 28
     - -2, 10, 58, -2
   * - 13
     - -5, 44, 29, -4
     - 29
     - -1, 7, 60, -2
   * - 14
     - -4, 42, 30, -4
     - 30
     - 0, 4, 62, -2
   * - 15
     - -4, 39, 33, -4
     - 31
     - 0, 2, 63, -1

Planar
~~~~~~

Planar (mode 0) on a block of ``nW`` by ``nH`` with power-of-two sides uses
``top[x]``, ``left[y]``, ``TR = above[min(nW + 1, E)]`` and
``BL = left_line[min(nH + 1, E)]``:

- ``V = (nH - 1 - y) * top[x] + (y + 1) * BL``
- ``Hz = (nW - 1 - x) * left[y] + (x + 1) * TR``
- ``pred = (V * nW + Hz * nH + nW * nH) >> (log2(nW) + log2(nH) + 1)``

This equals the H.266 planar process on the luma CU and on each chroma block.

DC
~~

DC (mode 1) sums the first ``W`` samples after the corner of the above line
and the first ``H`` after the corner of the left line, using the CU's luma
``W`` and ``H``:

- ``W = H``: ``dc = (sum(top[0..W-1]) + sum(left[0..H-1]) + W) >> (log2(W) + 1)``
- ``W > H``: ``dc = (sum(top[0..W-1]) + W/2) >> log2(W)``
- ``W < H``: ``dc = (sum(left[0..H-1]) + H/2) >> log2(H)``

Every sample of the block is ``dc``.

Template region
~~~~~~~~~~~~~~~

The template region has its origin at ``(-2, -2)`` and is ``W + 2`` by
``H + 2`` samples, with region coordinates ``u = x + 2`` and ``v = y + 2``.
It is predicted from ``At`` and ``Lt`` as follows.

- Angular modes use the process above with ``nW = W + 2``, ``nH = H + 2``,
  ``E = W + H + 4``, and ``(u, v)`` in place of ``(x, y)``.
- Planar uses the planar formula of a virtual block of ``2W`` by ``2H`` on
  ``At`` and ``Lt``, at ``(u, v)``. Its sides are powers of two, and ``u < 2W``
  and ``v < 2H``, so no weight is negative. ``TR`` and ``BL`` are read with the
  line-end rule.
- DC uses the DC formula with the CU's ``W`` and ``H`` on ``At`` and ``Lt``.

Only the samples of the template blocks below are used. The corner square
``u, v < 2`` is never evaluated.

Template cost
-------------

Template blocks
~~~~~~~~~~~~~~~

The template is cut into 16-sample blocks, each held as a 2 by 8 array
``B[r][c]`` with sample index ``8r + c``:

.. list-table::
   :header-rows: 1

   * - Block
     - Count
     - ``B[r][c]`` is the sample at
   * - Above block ``j``
     - ``W/8``
     - ``u = 2 + 8j + c``, ``v = r``
   * - Left block ``j``
     - ``H/8``
     - ``u = r``, ``v = 2 + 8j + c``

The template order is the above blocks by ascending ``j``, then the left
blocks by ascending ``j``. A CU has ``NB = W/8 + H/8`` blocks, 2 for an 8x8
CU and 16 for a 64x64 CU.

SATD
~~~~

The SATD of a predicted block ``Pb`` against the reconstructed block ``Rb``
is:

- ``D[r][c] = Pb[r][c] - Rb[r][c]``
- each row of ``D`` is transformed by the 8-point Hadamard transform (entries
  +1 and -1, unnormalized), giving ``E[r][c]``
- ``F[0][c] = E[0][c] + E[1][c]`` and ``F[1][c] = E[0][c] - E[1][c]``
- ``satd = (sum of |F[r][c]| over the 16 coefficients + 2) >> 2``

The order of the Hadamard rows does not change the sum. A block's SATD is at
most 16,368, so a CU's cost over 16 blocks fits in 18 bits. The hardware
carries costs in 20 bits.

The cost ``c(m)`` of mode ``m`` is the sum of the SATDs of its template
prediction over the ``NB`` blocks against the reconstructed template. The
inter cost ``ci`` is the sum of the SATDs of the inter-predicted template
against the reconstructed template.

Best two modes
~~~~~~~~~~~~~~

The modes are taken in the order of the command's list, ``n`` of them
(1 to 8). A list may repeat a mode. The best-two state starts at
``c1 = c2 = 2^20 - 1`` with no valid entry. For each mode with cost ``c``:

- if ``c < c1``, the first entry moves to the second, and ``(c1, m1)`` takes
  ``(c, m)``
- otherwise, if ``c < c2``, ``(c2, m2)`` takes ``(c, m)``

Ties keep the earlier mode. The second entry is valid once two modes have
been taken, so a one-mode command never fuses.

Fusion
~~~~~~

The two best modes are fused when all of these hold: ``CONFIG.FUSE_EN`` is 1,
the second entry is valid, and ``c2 < 2 * c1``. Then:

- ``w1 = (64 * c2 + (c1 + c2) / 2) / (c1 + c2)`` and ``w2 = 64 - w1``
- ``cost_intra = (w1 * c1 + w2 * c2 + 32) >> 6``

Note that ``c1 + c2 > 0`` whenever the pair is fused, and that ``w1`` then
lies in 32..43. Otherwise mode ``m1`` is used alone, with
``cost_intra = c1``.

Blend weight
~~~~~~~~~~~~

With ``S = cost_intra + ci``, the blend weight ``w`` in eighths is:

- 4 when ``S = 0``
- otherwise ``w = 1 + (the number of k in 1..6 with (2k + 1) * S <= 16 * ci)``

So ``w`` is the ``k`` in 1..7 for which ``(2k - 1) * S <= 16 * ci < (2k + 1) * S``,
clamped to 1..7. A worse inter template gives more weight to intra. When
``CONFIG.W_FORCE`` is not 0, ``w = CONFIG.W_FORCE`` and the derived value is
not used.

Output
------

The luma intra prediction ``Pi`` is the prediction of the CU with mode
``m1``, or with a fused pair ``Pi = (w1 * P1 + w2 * P2 + 32) >> 6``, where
``P1`` and ``P2`` are the predictions of ``m1`` and ``m2``. Each chroma block
is predicted with planar.

Every output sample is ``out = (w * Pi + (8 - w) * inter + 4) >> 3``, with the
chroma planar prediction in place of ``Pi`` for chroma and the same ``w``. The
CU leaves in raster order, luma first, then Cb, then Cr.

Pipeline and latency
--------------------

The engine is sized by ``LANES``, the number of samples that the
interpolation lanes predict each cycle. The planned value is 16, and 8 is
also accepted. A 16-sample tile or template block then takes one cycle, or two
at 8 lanes.

For each CU the engine runs these phases:

1. It takes the command from the two-entry queue once the template part of
   the CU's neighbor set is resident.
2. It reads the template reference lines into the reference buffer, builds
   the projected line of the first mode, and sums the DC references.
3. It predicts the ``NB`` template blocks of each mode, one block a cycle.
   The SATD unit behind the lanes adds each mode's cost into the best-two
   loop. The inter template's SATD runs alongside on its own unit.
4. It builds the projected lines of the two best modes, computes the fusion
   weights and the blend weight, and reads the CU's own reference lines.
   The blend weight waits for the CU's inter template cost, which comes
   after the search when the inter template arrives late. The luma tiles
   are issued only once that cost is known, and the weight is ready three
   cycles later, ahead of their first blend.
5. It predicts the luma tiles (two lane passes a tile for a fused pair) and
   the chroma tiles, fuses, blends with the inter tiles from the inter window,
   reorders the tiles to raster beats, and sends them.

The latency from the first command beat to the first prediction beat of an
8x8 CU, with its neighbors resident, is 53 cycles with one to eight modes,
against the specification's limit of 56. The steps for eight modes:

.. list-table::
   :header-rows: 1

   * - Step, 8x8 CU at 16 lanes
     - Cycles
     - Ends at
   * - Two command beats, decode and take
     - 4
     - 4
   * - Template reference lines and projected line of the first mode
     - 8
     - 12
   * - Template search, 8 modes of 2 blocks
     - 16
     - 28
   * - Last block through the lanes and SATD, cost accumulation and best-two
       update
     - 11
     - 39
   * - Fusion decision and projected lines of the two best modes
     - 2
     - 41
   * - First fused tile, two lane passes
     - 8
     - 49
   * - Blend, with ``w`` ready at 47
     - 1
     - 50
   * - Second tile and first beat assembled
     - 2
     - 52
   * - Output register
     - 1
     - 53

The limit of 72 cycles holds when the decoder starts the next CU's template
part 6 cycles after the transfer of the last luma beat and sends its parts
back to back. A stream of 8x8 CUs with eight modes then runs at 68 cycles a
CU when no CU fuses and at 72 when every CU fuses. The testbench's workload
run measures the latency and the fused case in that closed loop.

The cost accumulation and best-two update is a one-cycle loop and stays in
one stage, because the 56-cycle latency leaves no room to spread it.

Memories
--------

All memories are single-port SRAM macros behind wrappers. Every SRAM input
comes from a register, and every read word is registered before any logic,
so read data is available two cycles after the address.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
   * - Inter window
     - 4 x ``fakeram_256x128``
     - One 512-bit word holds three 16-sample tiles. Two halves of 128 words,
       one per CU, hold a 64x64 CU with its chroma (384 tiles).
   * - Reconstructed template store
     - 1 x ``fakeram7_64x256``
     - One template block (160 bits) a word, four slots of 16 words.
   * - Inter template store
     - 1 x ``fakeram7_64x256``
     - The same, for the inter-predicted template.
   * - Neighbor store
     - 2 x ``fakeram_256x64``
     - One for above lines, one for left lines, four samples a word.
   * - Output reorder
     - 2 x ``fakeram_256x64``
     - One 4-sample tile row a word, interleaved by tile row.

Store layout
~~~~~~~~~~~~

Each neighbor set takes a run of words in each neighbor store, starting at
the set's base address, and addresses wrap at 256. The lines of a set are
word-aligned and follow each other in this order:

.. list-table::
   :header-rows: 1

   * - Above store
     - Left store
     - Words
   * - ``At``
     - ``Lt``
     - ``ceil((W + H + 5) / 4)``
   * - ``A``
     - ``L``
     - ``ceil((W + H + 1) / 4)``
   * - Cb ``Ac``
     - Cb ``Lc``
     - ``ceil((Wc + 2) / 4)`` above, ``ceil((Hc + 2) / 4)`` left
   * - Cr ``Ac``
     - Cr ``Lc``
     - the same

Word ``w`` of a line holds samples ``4w`` to ``4w + 3`` in bits
``[10s+9:10s]`` for ``s`` = 0..3. A 64x64 set takes 85 words of each store,
so three such sets fit, or seventeen 8x8 sets of 15 words.

The template stores hold four slots of 16 words. Block ``b`` of the template
order of a CU in slot ``s`` is at word ``16s + b``. The inter window half of a
CU holds tile ``t`` of its inter prediction (luma, then Cb, then Cr, each in
raster order of tiles) in word ``t / 3`` of the half, at bits
``[160(t%3)+159:160(t%3)]``.

Reads have priority over writes at every shared port. A writer that loses a
cycle holds its stream's ready low.

Clocks and resets
-----------------

The core clock ``clk`` runs at 1.5 GHz (666 ps) and carries the datapath and
the four streams. The fabric clock ``hclk`` runs at 400 MHz (2.5 ns),
asynchronous to ``clk``, and carries the AHB-Lite register block. The
interface document gives what each reset does at the ports.

``rst_n`` is asynchronous and enters the core through a two-flop
synchronizer, so the core's reset is synchronous. It reaches no other logic.
A core reset therefore needs ``clk`` running: ``rst_n`` must be held low
across at least three rising edges of ``clk``, and a pulse that begins and
ends while ``clk`` is stopped is not seen. ``hresetn`` is released in step with ``hclk``, as
AHB-Lite requires, so it is the register block's synchronous reset with no
synchronizer.

Every unit has its own clock gate. The gate's enable is the unit's activity
ORed with the synchronized reset, so a gated unit still sees its synchronous
reset, and its test enable is ``scan_en``.

In scan shift (mode ``shift``) ``scan_en`` is 1 and both clocks run at 10 ns
from the tester. Every flip-flop is a scan flip-flop. Each chain holds flops
of one clock domain only and at most 450 flops.

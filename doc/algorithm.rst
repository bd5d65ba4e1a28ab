Coding algorithm
================

This chapter defines the arithmetic of the data path exactly. The reference model in ``model/`` implements it, and the RTL must give the same bytes for the same pixels and registers. Integer division ``//`` and ``>>`` round toward minus infinity. ``clamp(v, lo, hi)`` limits ``v`` to ``[lo, hi]``.

Frame and line
--------------

A line is 1,024 pixels of 12 bits, numbered by column ``x`` from 0. A frame is ``LINES`` lines (register ``LINES``, 2 to 2,047), numbered by ``y`` from 0. Every frame is coded on its own: no state except the frame bit passes from one frame to the next.

Stabilizer
----------

For each pixel ``v``:

1. Offset: ``a = max(v - OFFSET, 0)``.
2. Gain: ``g = min((a * GAIN) >> 10, 4095)``. ``GAIN`` is unsigned with 10 fraction bits, so 1,024 is a gain of one.
3. Square-root transform: ``k = g >> 7`` (0 to 31) and ``f = g & 127``. ``t = T[k] + (((T[k+1] - T[k]) * f) >> 7)``, where ``T[0..32]`` are the 33 table registers (12 bits each). The difference is signed, so a table that falls is allowed. ``t`` is clamped to 0 to 4,095.
4. Quantization: ``s = min((t * RECIP) >> 16, 4095)``. ``RECIP`` is the reciprocal of the quantization step with 16 fraction bits.

The sample ``s`` (unsigned, 0 to 4,095) enters the wavelet.

Default table and step
~~~~~~~~~~~~~~~~~~~~~~

The reset values follow a sensor whose variance in DN is ``g + C`` with a read-noise term ``C = 16``. The transform ``2 * sqrt(g + C)`` makes that noise unit-variance. It is scaled so that the table ends at 4,095::

    K    = 4095 / (sqrt(4096 + C) - sqrt(C))
    T[k] = round(K * (sqrt(128 * k + C) - sqrt(C)))

After the transform the noise has a standard deviation of ``K / 2`` (about 34 codes). The default step is half of that, so ``RECIP = round(65536 / (K / 4))``. ``model/tables.py`` generates both, and the generated file ``rtl/stabilizer_defaults.svh`` says so in its title.

Wavelet
-------

One level of the 5/3 lifting transform on a sequence ``u[0..N-1]`` with even or odd ``N`` gives the high-pass ``d`` and low-pass ``a``::

    d[i] = u[2i+1] - ((u[2i] + u[2i+2]) >> 1)          for 2i+1 < N
    a[i] = u[2i]   + ((d[i-1] + d[i] + 2) >> 2)         for 2i < N

Samples outside the sequence are mirrored without repeating the edge: ``u[N] = u[N-2]``, so ``d[-1] = d[0]`` and, for odd ``N``, ``d[(N-1)/2] = d[(N-3)/2]``.

Vertical level
~~~~~~~~~~~~~~

Each column of the frame (``N = LINES``) gets one level. Precinct ``k`` is the pair of rows ``L = a[k]`` and ``H = d[k]`` over all 1,024 columns. For an odd ``LINES`` the last precinct ``K = (LINES - 1) / 2`` has an L row only.

The two line buffers hold partial sums so that each line is read and written once. The equations below are for one column; ``E`` and ``O`` are the words of the even and odd buffers.

============================  ===================================================  ==========================================
line                          computes                                             then stores
============================  ===================================================  ==========================================
0                             nothing                                              ``E = 4*x0 + 2``, ``O = x0``
odd ``2k+1``, not last        nothing                                              ``O = 2*x[2k+1] - O``
even ``2k+2``                 ``H[k] = (O - x[2k+2] + 1) >> 1``;                   ``E = 4*x[2k+2] + H[k] + 2``,
                              ``L[k] = (E + H[k] + (k == 0 ? H[k] : 0)) >> 2``;     ``O = x[2k+2]`` (``O = H[k]`` on the last
                              precinct ``k`` is emitted                             line of an odd-height frame)
odd ``2K+1``, last line       ``H[K] = x[2K+1] - O``                               ``O = H[K]``
============================  ===================================================  ==========================================

The last precinct of a frame (``K = LINES/2 - 1`` for even heights, ``K = (LINES-1)/2`` for odd ones) is emitted after the last line, from the buffers alone, with ``L[K] = (E + O + (K == 0 ? O : 0)) >> 2`` and, for even heights, ``H[K] = O``. It is paced like a line (three columns in every four core cycles). For an even height the precincts then close two line times apart at the frame's end as in the middle. For an odd height the last precinct, an L row alone, closes one line time after the one before it, and the lanes absorb its eight blocks within the 24 slots. All buffer words are 16-bit two's complement. If the next frame starts while the last precinct is still being emitted, which needs a frame blanking of under one line time and so is a framing error, the precinct is still emitted whole. The vertical level holds that frame start, and the starts and aborts that follow it, until the precinct has been emitted. A frame that starts and ends while it is held has no rows and sends no packet.

Horizontal levels
~~~~~~~~~~~~~~~~~

Each row of a precinct gets three levels. Level 1 splits the 1,024 samples into ``a1`` (512) and ``d1`` (512), level 2 splits ``a1`` into ``a2`` (256) and ``d2`` (256), and level 3 splits ``a2`` into ``a3`` (128) and ``d3`` (128). The bands are L3 = ``a3``, H3 = ``d3``, H2 = ``d2`` and H1 = ``d1``. Coefficients are 16-bit two's complement, which the 12-bit samples never exceed.

Code blocks
-----------

Each band of a row is cut into code blocks of 128 coefficients in column order, which gives eight blocks a row and 16 a precinct. A block's position ``j`` (0 to 15) is:

======  ====================  ======  ====================
j       block                 j       block
======  ====================  ======  ====================
0       L row, L3             8       H row, L3
1       L row, H3             9       H row, H3
2, 3    L row, H2 halves      10, 11  H row, H2 halves
4 to 7  L row, H1 quarters    12..15  H row, H1 quarters
======  ====================  ======  ====================

The coefficients of a block are ``c[0..127]``, with magnitudes ``m[i] = |c[i]|``.

Top plane
~~~~~~~~~

The top plane is the index of the highest set bit of ``max(m)``, from 0 to 14. A block whose coefficients are all zero has top plane 15 and codes no bins.

Context modeling
~~~~~~~~~~~~~~~~

Bit-planes ``p`` are coded from the top plane down to 0, and within a plane the coefficients from ``i = 0`` to 127. The significance of a neighbour ``n`` seen from coefficient ``i`` in plane ``p`` is::

    sig(n) = 0                     if n < 0 or n > 127
    sig(n) = (m[n] >> p) != 0      if n < i    (already coded in this plane)
    sig(n) = (m[n] >> (p+1)) != 0  if n > i    (not yet coded in this plane)

For each coefficient, in order:

- If ``(m[i] >> (p+1)) == 0`` (not yet significant), one significance bin ``(m[i] >> p) & 1`` is coded in context ``8*sig(i-1) + 4*sig(i+1) + 2*sig(i-2) + sig(i+2)`` (0 to 15). If that bin is 1, a sign bin ``c[i] < 0`` follows in context ``16 + 3*cl + cr``, where ``cl`` is 0 if ``sig(i-1)`` is 0, 1 if ``c[i-1] > 0`` and 2 if ``c[i-1] < 0``, and ``cr`` likewise for ``i+1`` (contexts 16 to 24).
- Otherwise one refinement bin ``(m[i] >> p) & 1`` is coded in context ``25 + 2*first + near``, where ``first`` is ``(m[i] >> (p+1)) == 1`` and ``near`` is ``sig(i-1) | sig(i+1)`` (contexts 25 to 28).

Contexts 29 to 31 exist in the context store but are never used.

Stop point
~~~~~~~~~~

Before each bin, coding stops if ``BUDGET`` bins have been coded or if ``9 + n + 6 > 8 * CAP``, where ``n`` is the number of range shifts so far (see below) and ``BUDGET`` and ``CAP`` are registers. The condition can stop a block between a significance bin and its sign bin. The stop point in the packet header is the number of bins coded minus one.

Arithmetic coder
----------------

Each context holds a probability state ``s`` (0 to 62) and a most probable symbol ``mps``. Every block at position ``j`` of precinct 0 starts with all contexts at ``s = 0``, ``mps = 0``. A block of precinct ``k > 0`` starts from the states that the block at position ``j`` of precinct ``k-1`` left at its stop point, or from the initial states if that block was dropped or aborted.

The coder keeps a range ``R`` (9 bits, 256 to 510) and, conceptually, a low value ``L`` of unlimited width. A block starts with ``R = 510``, ``L = 0`` and ``n = 0``. For a bin ``b`` in a context with state ``s`` and ``mps``::

    q = (R >> 6) & 3
    r = RLPS[s][q]
    if b == mps:
        R = R - r
        shift = 1 if R < 256 else 0
        s = NEXT_MPS[s]
    else:
        L = L + (R - r)
        R = r
        shift = LPS_SHIFT[s][q]
        if s == 0: mps = 1 - mps
        s = NEXT_LPS[s]
    R = R << shift
    L = L << shift
    n = n + shift

``L + R`` never exceeds ``2**(9+n)``. After the last bin, the block's bytes are the ``9 + n`` bits of ``L``, most significant first, with zeros added to a whole number of bytes: ``ceil((9 + n) / 8)`` bytes. A block that codes no bins has no bytes. The stop rule keeps a block within ``CAP`` bytes.

A decoder reads the bytes as an integer ``V`` of ``T`` bits. Before bin number ``t`` (with ``n`` shifts done), the bin is the MPS exactly when ``(V >> (T - 9 - n)) - L < R - r``.

Tables
~~~~~~

``model/tables.py`` generates the tables, and ``rtl/coder_tables.svh`` is its output. With ``alpha = (0.01875 / 0.5) ** (1/63)`` and ``P[s] = 0.5 * alpha**s``::

    RLPS[s][q]      = min(128 + 32*q, max(6, round(P[s] * (288 + 64*q))))
    LPS_SHIFT[s][q] = 8 - floor(log2(RLPS[s][q]))
    NEXT_MPS[s]     = min(s + 1, 62)
    NEXT_LPS[s]     = max(0, round(log((alpha * P[s] + 1 - alpha) / 0.5) / log(alpha)))

Because ``RLPS[s][q]`` is at most half the smallest range of its quarter, an MPS leaves ``R`` at 128 or more, and one shift renormalizes it. ``round`` rounds halves up, and no entry lies near a tie. The tables are filled for 64 states, of which state 63 is never reached.

Segments and packets
--------------------

A block's bytes are cut into segments of 32 bytes, the last one shorter. A block with no bytes has one segment of length 0. Each segment becomes one packet, a two-word header followed by the payload. The header is 32 bits:

=======  ==============  ============================================================
bits     field           value
=======  ==============  ============================================================
31:28    position        ``j``
27       frame           the inverse of the bit of the last frame before that sent a packet, 0 if there is none since ``rst_n``
26:21    precinct        ``k`` modulo 64
20       last            1 on the block's last segment
19:14    length          payload bytes, 0 to 32
13:10    top             top plane, 15 for an empty or dropped block
9:0      stop            on the last segment the stop point, else 0
=======  ==============  ============================================================

A dropped or aborted block gives one drop packet: length 0, last 1, top 15 and stop 1,023. An empty block gives length 0, last 1, top 15 and stop 0. A frame that opens no block sends no packet and leaves the frame bit unchanged, so any two frames that send packets, one after the other, carry different bits, and a decoder loads the initial context states whenever the frame bit changes.

Aborted frames
--------------

When a frame is aborted, the precincts already emitted are coded as usual. For the precinct whose rows were being emitted, each block of that precinct that was opened gives either its coded packets or a drop packet. A block that is coded has the coefficients that the columns received before the abort determine, which are the same for any values of the missing columns, and its contexts come from the block at its position in the precinct before. Blocks of the aborted frame that were never opened give no packet. Precinct ``k`` is coded whole if its line ``2k+2`` ended at the pads 1 us or more before the fault or receiver reset that aborts the frame.

Arithmetic of the frame operation
=================================

This chapter defines every computation of `bgs` to the bit, so that the
reference model in ``model/`` and the RTL give equal results. Integer
division written ``//`` and shifts written ``>>>`` round toward minus
infinity. ``clamp(v, lo, hi)`` limits ``v`` to the closed range.

Frame geometry
--------------

A frame is planar 4:2:0 with 8-bit samples. The luma plane is ``W`` by ``H``
samples, where ``W = 128 * FRAME_SIZE.WIDTH`` and ``H = 32 * FRAME_SIZE.HEIGHT``,
and each chroma plane is ``W/2`` by ``H/2``. A 1080p camera frame is coded as
1920 x 1088 (``WIDTH`` 15, ``HEIGHT`` 34). The current frame is stored in
memory in raster order, luma at ``CUR_BASE``, Cb at ``CUR_BASE + W*H`` and Cr
at ``CUR_BASE + W*H*5/4``, with a line stride equal to the plane width.

The panorama luma plane is ``PW`` by ``PH`` samples, where ``PW = 64 *
PANO_SIZE.WIDTH`` and ``PH = 16 * PANO_SIZE.HEIGHT`` (both tile counts are
even). Each plane is stored as tiles of 64 x 16 samples, one contiguous 1 KB
block per tile, tiles in raster order:

============  ================================================  =============
Plane         Tile (tx, ty) address                             Tiles
============  ================================================  =============
Luma          ``PANO_BASE + (ty*TW + tx)*1024``                 ``TW x TH``
Cb            ``PANO_BASE + TW*TH*1024 + (ty*TW/2 + tx)*1024``  ``TW/2 x TH/2``
Cr            Cb base ``+ TW*TH*256`` then as Cb                ``TW/2 x TH/2``
============  ================================================  =============

``TW`` and ``TH`` are ``PANO_SIZE.WIDTH`` and ``PANO_SIZE.HEIGHT``. Within a
tile, 16-byte beat ``b`` (0 to 63) holds rows ``2*(b//8)`` and
``2*(b//8)+1`` and columns ``8*(b%8)`` to ``8*(b%8)+7``. Bytes 0 to 7 are
the upper row, bytes 8 to 15 the lower row, leftmost sample in the lowest
byte.

Sample value 0 in the panorama means "never written". The update pass never
stores 0, so software clears the panorama to 0 once before the first frame.

Walk order
----------

Both passes walk each plane in blocks of 64 x 16 samples. A block is
walked in eight row pairs; a row pair in four spans of 16 columns; a span
as the upper row's 16 samples then the lower row's 16 samples, in groups of
four neighbouring samples. One group is one lane group and, in the warp
pass, one reference output beat. In the update pass the eight groups of a
span make the two panorama beats ``2*span`` and ``2*span+1`` of the row pair.

Warp pass blocks cover the current view, blocks in raster order, luma,
then Cb, then Cr. Update pass blocks are panorama tiles inside the update
region (below), tiles in raster order, luma, then Cb, then Cr.

View mapping and its coefficients
---------------------------------

The view mapping ``M`` takes a luma sample position ``(u, v)`` of the current
frame to the panorama position ``(X, Y)``, and ``M'`` (its inverse) takes a
panorama position to the current frame. Each is given to the span mapper as
nine signed fixed-point coefficients:

===========================  =========  ===================
Coefficient                  Width      Unit
===========================  =========  ===================
``a0 a1 a3 a4``              32 bits    2^-20
``a2 a5``                    40 bits    2^-20
``a6 a7``                    32 bits    2^-36
``a8``                       40 bits    2^-36
===========================  =========  ===================

For a chroma plane the mapper uses ``a2 >>> 1``, ``a5 >>> 1``, ``2*a6`` and
``2*a7`` in place of ``a2``, ``a5``, ``a6`` and ``a7``; the others are
unchanged.

For a sample position ``(u, v)`` (integers) of the walked plane::

    NX = a0*u + a1*v + a2
    NY = a3*u + a4*v + a5
    D  = a6*u + a7*v + a8
    if D > 0:
        QX = (NX * 2**21 + D) // (2*D)      # position in 1/16 sample, rounded half up
        QY = (NY * 2**21 + D) // (2*D)
    else:
        QX = QY = 0
    QX = clamp(QX, -2**18, 2**18 - 1)               # the mapper's 19-bit span ends
    QY = clamp(QY, -2**18, 2**18 - 1)

The mapper evaluates ``QX`` and ``QY`` exactly at the two ends of each span,
column ``c0 = 16*s + block_x`` and ``c1 = c0 + 16`` of each row. The sample
at column ``c0 + i`` (``i`` from 0 to 15) gets::

    X = QX(c0) + ((QX(c1) - QX(c0)) * i) >>> 4
    Y = QY(c0) + ((QY(c1) - QY(c0)) * i) >>> 4

In the warp pass ``X`` and ``Y`` are clamped to ``[0, 16*(SW-1) - 1]`` and
``[0, 16*(SH-1) - 1]``, where ``SW`` and ``SH`` are the panorama plane's
size, so that every sample reads inside the panorama. In the update pass a
sample is *inside* when ``0 <= X <= 16*(SW-1) - 1`` and ``0 <= Y <= 16*(SH-1)
- 1`` before clamping, with ``SW`` and ``SH`` the current frame plane's
size, and ``D > 0`` at both span ends; it is clamped the same way.

Bilinear filter
---------------

With ``xi = X >> 4``, ``fx = X & 15``, ``yi = Y >> 4`` and ``fy = Y & 15``,
and ``S[y][x]`` the source plane::

    top    = S[yi][xi]   * (16 - fx) + S[yi][xi+1]   * fx
    bottom = S[yi+1][xi] * (16 - fx) + S[yi+1][xi+1] * fx
    F      = (top * (16 - fy) + bottom * fy + 128) >> 8

The warp pass outputs ``F`` from the panorama as the reference sample.

Update of a panorama sample
---------------------------

The update pass filters the current frame at ``(X, Y) = M'(panorama
position)`` and updates the stored panorama sample ``p``::

    if not inside:              p_new = p
    elif p == 0:                p_new = max(F, 1)           # first view of this area
    elif abs(F - p) > BG_THRESH: p_new = p                   # foreground
    else:                       p_new = max(p + (((F - p) * ALPHA + 8) >> 4), 1)

``ALPHA`` is ``BLEND.ALPHA`` (0 to 15), ``BG_THRESH`` is ``BLEND.THRESH``.
The update region is the range of panorama tiles between the smallest and
the largest ``QX`` and ``QY`` of the warp mapping ``M`` at the four luma
corners ``(0, 0)``, ``(W-1, 0)``, ``(0, H-1)`` and ``(W-1, H-1)``, each
taken as ``tx = QX // 1024`` and ``ty = QY // 256`` and clamped to the
panorama's tiles. The chroma region is the luma region's tile indices
shifted right by one.

Vector intake
-------------

A vector word is ``{row[6:0], col[6:0], dx[8:0], dy[8:0]}`` (bit 31 first).
``dx`` and ``dy`` are two's complement in quarter samples. The vector says
that the 16 x 16 block at luma ``(16*col + 8, 16*row + 8)`` of this frame is
found at that position plus ``(dx/4, dy/4)`` in the previous frame. A vector
whose block lies outside the frame (``16*col >= W`` or ``16*row >= H``) is
ignored; the word 0xFFFFFFFF is such a vector and ends an empty frame.
Because ``col`` has 7 bits, vectors name blocks in the left 2,048 samples
only, so the motion of a wider frame is estimated from that part.

Centred integers, with ``W`` and ``H`` of the vector's frame::

    x = 16*col + 8 - W/2          y = 16*row + 8 - H/2          (samples)
    X = 4*x + dx                  Y = 4*y + dy                  (quarter samples)

The prediction ``P`` is eight signed 32-bit fixed-point coefficients
``p0 p1 p3 p4`` (unit 2^-16), ``p2 p5`` (unit 2^-16 quarter sample) and
``p6 p7`` (unit 2^-32). The vector test against ``P`` with threshold ``T`` is::

    NX = p0*x + p1*y + p2
    NY = p3*x + p4*y + p5
    E  = (p6*x + p7*y + 2**32) >>> 16
    accept = E > 0 and abs(NX - X*E) + abs(NY - Y*E) <= T*E

Pass 1 tests every vector of the frame against the frame's prediction with
``T = VEC_THRESH.T1``. Vectors number 0, ``K``, ``2K`` and so on among the
frame's vectors inside the frame, with ``K = VEC_CONFIG.DECIM`` (1 to 31,
0 read as 1), are written to the vector store until it holds 512. Pass 2
reads the store and tests each vector against the first solution with
``T = VEC_THRESH.T2``. When pass 1 accepted fewer than
``VEC_CONFIG.MIN_VECTORS`` vectors (at least 4 are always required), or the
first solve failed, pass 2 accepts every stored vector untested (fallback).

Sums
----

Every accepted vector adds to 29 signed 64-bit sums (two's complement,
wrapping), with ``p = -x*X``, ``q = -y*X``, ``r = -x*Y``, ``s = -y*Y``:

====  ================  ====  ================  ====  ================
Word  Sum               Word  Sum               Word  Sum
====  ================  ====  ================  ====  ================
0     x*x               10    p                 20    q*q + s*s
1     x*y               11    q                 21    x*X
2     x                 12    x*r               22    y*X
3     y*y               13    x*s               23    X
4     y                 14    y*r               24    x*Y
5     1 (count)         15    y*s               25    y*Y
6     x*p               16    r                 26    Y
7     x*q               17    s                 27    p*X + r*Y
8     y*p               18    p*p + r*r         28    q*X + s*Y
9     y*q               19    p*q + r*s
====  ================  ====  ================  ====  ================

They are the normal equations ``A h = b`` of the homography ``h0 .. h7``
that takes ``(x, y)`` to ``(X, Y)``, with rows ``[x, y, 1, 0, 0, 0, p, q]``
and ``[0, 0, 0, x, y, 1, r, s]`` and right sides ``X`` and ``Y``. The solver
defines the elimination, the composition ``M_n = M_(n-1) * G_n`` and the
inverse in its own floating-point format, operation by operation, in its
microprogram; ``model/solver.py`` executes the same program.

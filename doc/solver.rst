Solver
======

The solver ``bgs_solver`` is the block's only frame sequencer. A small
microprogram reacts to the events of the other units, clears and reads the
sums array, and runs every computation of a frame on one iterative
floating-point unit: both eliminations of the normal equations, the
composition of the view mapping, its inverse and every conversion. The
reference model ``model/solver.py`` executes the same microprogram on an
integer model of that unit, so the two agree to the bit. Both take the
program from ``model/solver_program.py``, which also writes the ROM
``rtl/bgs_solver_rom.v``. You regenerate the ROM after every change of the
program::

    python3 model/solver_program.py            # writes rtl/bgs_solver_rom.v
    python3 model/solver_program.py --list     # prints the program

Number format
-------------

A number is a sign ``s``, a 16-bit two's complement exponent ``e`` and a
32-bit magnitude ``m`` with value ``(-1)^s * m * 2^e``. A nonzero magnitude
is normalized (bit 31 set). Zero is the all-zero word, and no operation
gives any other zero. A number takes one 64-bit word of the sums array
(``u_sums_lo`` holds bits 31:0, ``u_sums_hi`` bits 63:32):

=========  ===========================
Bits       Field
=========  ===========================
31:0       ``m``
47:32      ``e``
62:48      0
63         ``s``
=========  ===========================

Exponent arithmetic inside an operation is exact, and the result exponent
is kept modulo 2^16. Values of the frame operation stay far inside that
range, so the wrap is never reached with data within the specification.

Operations
----------

Every result is truncated, never rounded. ``norm(S, e0, s)`` turns a
nonnegative integer ``S`` with leading one at bit ``L`` into
``m = S >> (L-31)`` (or ``S << (31-L)`` when ``L < 31``) and
``e = e0 + L - 31``, and into zero when ``S`` is 0.

=========  ==================================================================
Operation  Result
=========  ==================================================================
FMA, FMS   ``c + a*b`` and ``c - a*b``, written over ``c``. If ``a`` or
           ``b`` is zero, the result is ``c`` unchanged. If ``c`` is zero,
           the result is ``norm(ma*mb, ea+eb, s)`` with the product's sign.
           Otherwise the
           product ``ma*mb`` is exact (64 bits, exponent ``ea+eb``) and ``c``
           is taken as ``mc << 32`` with exponent ``ec-32``. The operand with
           the smaller exponent is shifted right by the difference, and the
           bits shifted out are dropped (all of them at a difference of 64 or
           more). The aligned magnitudes are added, or subtracted with the
           sign of the larger, and the sum goes through ``norm``.
MUL        ``a*b``, which is FMA with ``c`` zero.
DIV        ``a/b``. With ``q = (ma << 32) // mb`` (33 bits at most), the
           result is ``m = q >> 1``, ``e = ea-eb-31`` when ``q >= 2^32``,
           else ``m = q``, ``e = ea-eb-32``. A zero ``a`` or ``b`` gives
           zero.
ITOF       A signed 64-bit integer to a number: ``norm(|v|, 0, v < 0)``.
ITOFI      ITOF of a small immediate, of ``W/2 = 64*WIDTH`` or of
           ``H/2 = 16*HEIGHT`` of the frame's set.
FTOX       A number to a signed fixed-point integer with ``f`` fraction bits
           and width ``w`` (32 or 40): ``floor(m * 2^(e+f))``, saturated to
           ``[-2^(w-1), 2^(w-1)-1]`` and sign-extended to 64 bits. For a
           negative number the floor is ``-(whole + sticky)``, where
           ``sticky`` is 1 when any bit was shifted out.
FTOI       A number to IEEE binary32 (``MOTION``). The fraction is
           ``m[30:8]`` and the biased exponent is ``E = e + 158``. ``E <= 0``
           gives +0 and ``E >= 255`` gives infinity with the sign. Zero
           gives +0.
IMAP       IEEE binary32 ``MAPi`` of the frame's set to a number. A zero
           exponent field gives zero (subnormals flush), otherwise
           ``m = {1, fraction, 8'b0}`` and ``e = E - 158``. An exponent field
           of 255 is taken as an ordinary exponent.
TEST       The singular test of a pivot against its original diagonal
           (below).
=========  ==================================================================

The hardware multiplies one bit of ``mb`` and divides one quotient bit per
two cycles through a 17-bit adder, adds 65-bit magnitudes in four slices,
and shifts by 8 or 1 places a cycle. A multiply-add takes 70 to 110
cycles and a divide about 72.

Microprogram
------------

A microinstruction is 28 bits: ``op[27:24]``, ``a[23:16]``, ``b[15:8]`` and
``d[7:0]``. Operand addresses below 64 are relative to the bank of the
moment (set 0, set 1 or pass 2), so that both solves run the same code.

==========  ====================================================================
Words       Contents
==========  ====================================================================
0 to 28     Sums of set 0, converted in place to numbers during its first solve
32 to 49    Coefficients ``a0 .. a8`` of ``M`` and of ``M'`` for set 0
64 to 92    Sums of set 1
96 to 113   Coefficients of set 1
128 to 156  Sums of pass 2, converted in place during the second solve
157 to 191  Unused (pass-2 bank above the sums)
192 to 200  ``M``, row by row, as numbers
201 to 208  Prediction ``p0 .. p7`` as 32-bit integers
209 to 245  Temporaries
==========  ====================================================================

After reset the program writes ``M`` = identity and the prediction of no
motion (``p0 = p4 = 4 * 2^16``, the others 0) and then polls, in this
order of priority:

#. The oldest ``frame_open`` not yet taken, while no frame is between its
   opening and the end of its second solve, no mapped frame waits for the
   passes and ``intake_busy`` is low: it sets
   ``intake_set``, clears words ``64*k`` to ``64*k+28`` and 128 to 156,
   converts ``MAP0`` to ``MAP8`` into ``M`` when the set's ``LOAD_MAP`` is
   1, loads the prediction into the intake and pulses ``intake_open``.
#. ``pass1_done``: the first solve (below), then either the first solution
   as prediction and ``pass2_start`` with ``pass2_fallback`` 0, or
   ``pass2_start`` with ``pass2_fallback`` 1 and the intake's prediction
   unchanged.
#. ``pass2_done``: the second solve. On success the program writes
   ``MOTION`` (FTOI of ``h``), in its next step ``st_vector_count``,
   ``st_fallback`` and ``st_solve_failed``, stores the prediction of the next frame
   (FTOX of ``h``) and composes ``M``. Then, in both cases, it normalizes
   ``M``, forms ``M'`` and writes the 18 coefficients into the set's area.
#. A mapped frame while the passes are idle: it writes the 18 coefficients
   (``coef_we``) and pulses ``passes_start``.

``passes_done`` is handled in hardware in the same cycle: it pulses
``set_release`` with ``release_set`` equal to ``passes_set``, counts the
frame in ``st_frame_count`` and pulses ``ev_frame_done``.

The intake's accumulation requests are added by a pipelined
read-modify-write. A request taken in cycle ``t`` reads on port 1 in cycle
``t``, adds in slices of 22, 22 and 20 bits and writes on port 0 in cycle
``t+4``, so a new request can be taken every cycle. ``acc_ready`` is low
while a microinstruction uses the array, and such an instruction starts
only after the requests already taken have been written.

Solve
-----

The sums of the bank are converted to numbers and the symmetric system
``A h = b`` of the arithmetic chapter is factored as ``L D L^T`` without
pivoting, in the order ``h0`` to ``h7``. Every pivot gets its reciprocal
by DIV and every multiplier is ``A[j][i] * (1/d_j)``. Rows 3 to 5 reuse the
factor of rows 0 to 2, which is equal because their sums are equal and the
two blocks are not coupled. Forward elimination of ``b`` runs with the
factorization, and back substitution gives ``h``. The exact order of the
operations is the program, which you can list as shown above.

A solve fails when the pass accepted too few vectors or the system is
singular. The count is the pass's ``pass1_count`` or ``pass2_count``, which
equals sums word 5. The first solve needs at least
``max(VEC_CONFIG.MIN_VECTORS, 4)`` vectors and the second at least 4. The
pivots of ``h0``, ``h1``, ``h2``, ``h6`` and ``h7`` are each tested against
the original diagonal sum of the same row (TEST, with the diagonal
converted by ITOF). The system is singular when any pivot ``d``, against
its diagonal ``r``, is zero or negative or has
``e(r) - e(d) > 20``, that is, when elimination removed more than about
2^-20 of the diagonal. The pivots of ``h3`` to ``h5`` equal those of ``h0``
to ``h2`` and need no test of their own.

A failed first solve starts pass 2 in fallback. A failed second solve keeps
``M``, the prediction and ``MOTION``, pulses ``ev_solve_failed``, sets
``st_solve_failed`` and starts the passes with ``passes_update`` 0. The
coefficients are then those of the unchanged ``M``.

Mapping
-------

With ``cx = W/2`` and ``cy = H/2`` of the frame, the second solution is
turned into the motion ``K = T^-1 * diag(1/4, 1/4, 1) * H * T`` from frame
positions to the previous frame's positions, where ``H`` has rows
``(h0 h1 h2)``, ``(h3 h4 h5)``, ``(h6 h7 1)`` and ``T`` translates by
``(-cx, -cy)``. The program computes it in place as::

    hi = hi / 4                        for i = 0..5
    h0 += cx*h6   h1 += cx*h7   h2 += cx
    h3 += cy*h6   h4 += cy*h7   h5 += cy
    h2 -= cx*h0 + cy*h1
    h5 -= cx*h3 + cy*h4
    k8 = 1 - cx*h6 - cy*h7

and ``M = M * K`` row by row (MUL then two FMA for each entry). Note that
``W`` and ``H`` of the current frame are used on both sides, so a change of
frame size between frames is not compensated.

``M`` is normalized by ``r = 1/M[2][2]`` (every other entry times ``r``,
and ``M[2][2]`` set to exactly 1). ``M'`` is the adjugate of ``M`` (each
entry a MUL and an FMS), normalized the same way by its own ``[2][2]``
entry. A zero ``[2][2]`` entry gives a zero reciprocal. The coefficients
are FTOX of the entries in the formats of the arithmetic chapter:

==========================  ==============  =============
Coefficients                Fraction bits   Width
==========================  ==============  =============
``a0 a1 a3 a4``             20              32
``a2 a5``                   20              40
``a6 a7``                   36              32
``a8``                      36              40
==========================  ==============  =============

The prediction is FTOX of ``h`` with 16 fraction bits for ``p0`` to ``p5``
and 32 for ``p6`` and ``p7``, all 32 bits wide.

Status
------

========================  ===============================================
Output                    Meaning
========================  ===============================================
``st_motion``             ``MOTION0`` to ``MOTION7`` of the last successful
                          second solve, 0 after reset
``st_vector_count``       ``pass2_count`` in bits 31:16 and
                          ``pass1_count`` in 15:0 of the last solved
                          frame, both taken when its second solve
                          completes, 0 after reset
``st_frame_count``        Frames whose passes ended since reset
``st_fallback``           ``STATUS.FALLBACK``: pass 2 of the last solved
                          frame ran in fallback
``st_solve_failed``       ``STATUS.SOLVE_FAILED`` of the last solved frame
``st_passes_busy``        ``STATUS.PASSES_BUSY``: from ``passes_start`` to
                          ``passes_done``
``ev_frame_done``         Pulse with ``passes_done``
``ev_solve_failed``       Pulse when a second solve fails
========================  ===============================================

Timing
------

With the bench's frames, the first solve takes about 11,000 cycles from
``pass1_done`` to ``pass2_start`` and the second solve with the mapping
about 17,500 cycles from ``pass2_done`` until the next frame can open.
Together with pass 2 this is about 0.7 ms of the 1.33 ms vertical blank.
The clock of the arithmetic unit, of the addend pipeline and of the
``MOTION`` registers is gated by ``bgs_clock_gate`` while they are idle.

Verification
------------

The unit testbench ``tb/unit/solver/`` runs 14 frames generated by
``model/solver.py`` from synthetic homographies: well-conditioned frames,
too few vectors, a singular first solve, a singular second solve, an empty
frame, ``LOAD_MAP`` frames and a frame with ``UPDATE_EN`` 0. It sends every
sum as two addends through the accumulation port, holds the passes for
random times so that frames overlap, and checks every prediction load,
``pass2_fallback``, all coefficients, ``passes_update``, ``passes_set``,
``release_set``, ``MOTION``, the flags, the counts and the
``ev_solve_failed`` events against the model. Two tests follow, each from
its own ``rst_n``. In the first, two ``frame_open`` pulses for sets 0 and 1
come 1 to 200 cycles apart, before the program takes the first, and both
frames must run in their own sets in turn. In the second, the frames are
replayed while ``MOTION``, ``VECTOR_COUNT`` and the flags are sampled every
cycle, and each must go from the last frame's value to its own frame's in
one step, after pass 2, within 16 cycles of the others::

    tb/unit/solver/run.sh                      # Verilator, case seed 1
    CASE_SEED=3 tb/unit/solver/run.sh +seed=3  # other frames and timing

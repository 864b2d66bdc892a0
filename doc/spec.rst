mimo_det specification
======================

mimo_det is the 2x2 MIMO detector of the powerline modem. It sits between the FFT and equalizer and the deinterleaver, takes one received subcarrier (two complex samples) at a time, and returns the max-log LLRs of both streams. The channel and the noise are tracked in four slots per half cycle of the mains, because impulsive noise follows the AC cycle, so every subcarrier is detected with the table entry of its tone group and the current slot.

Detection follows the usual sorted-QR K-best scheme. Channel preparation turns each group's channel estimate H and noise covariance N into an upper-triangular R, a combined whitening and rotation matrix W with W H = R, and noise weights. For each subcarrier the rotation unit forms z = W y. A search lane then runs a K-best search over the four real levels of z = R s, keeping four survivors at each level, and the LLR unit turns the final list into LLRs. Two lanes work side by side, each taking one subcarrier every 8 cycles, so the block accepts one subcarrier every 4 cycles of the 150 MHz core clock. A 1,024-tone symbol then takes 4,096 cycles (27.3 us) of the 46.5 us symbol period.

The ports, registers and their timing are in *mimo_det interface*. The Python model in ``model/`` is the bit-exact form of the arithmetic below, and the testbench compares the RTL with vectors that it writes.

Number formats
--------------

Samples and matrix entries are 12-bit two's complement, except the first rotated sample z0, which has 14 bits (see Rotation). Partial distances are 20-bit unsigned. Every narrowing rounds half up (adds half an LSB of the result, then shifts right arithmetically) and then saturates to the range of the result. For a signed value x shifted right by k this is

.. code-block:: text

   round(x, k) = (x + 2^(k-1)) >> k         (arithmetic shift, k >= 1)
   sat(x, n)   = min(max(x, -2^(n-1)), 2^(n-1) - 1)

Constellations use the odd-integer grid in each real dimension. A stream with m bits per dimension (m = 1 to 4 for QPSK to 256-QAM) has M = 2^m levels a in {-(M-1), ..., -1, 1, ..., M-1}. The received vector relates to the symbols as y = H a / 16 + n, with y and H in the same units (sample LSBs), so H entries of about 1,000 leave room for 256-QAM on both streams.

For H with both column norms of at least 500 and a condition number below 24, and N with a diagonal of 1 to 4 and no cross term, every noise-free subcarrier whose samples fit in 12 bits is detected correctly, for every constellation pair. ``python3 model/range_study.py`` gives 75,832 such groups, 4,694,163 subcarriers and 55,189,240 bits with no wrong bit. Outside that range the errors come from a small r22. Below about 24 z units the s2 levels lie within a few z units of each other, comparable to the rounding of z, W and R, and the point sent can lose to a neighbour or drop out of the list.

Gray mapping
~~~~~~~~~~~~

In each real dimension the level a has the index i = (a + M - 1) / 2, from 0 to M-1, and the bits g = i xor (i >> 1), listed most significant bit first. For 16-QAM (m = 2) the levels -3, -1, 1, 3 carry the bits 00, 01, 11, 10.

Table entries
-------------

Each table entry holds one {slot, group} pair, at address {slot[1:0], group[5:0]}. The R macro word and the two W macro words are laid out as follows. All fields are 12-bit two's complement unless marked.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - R
     - [11:0]
     - r11 (real, not negative)
   * - R
     - [23:12]
     - r22 (real, not negative)
   * - R
     - [35:24]
     - r12 real
   * - R
     - [47:36]
     - r12 imaginary
   * - R
     - [54:48]
     - w0, noise weight of stream 0, exponent [54:51] and mantissa [50:48]
   * - R
     - [61:55]
     - w1, noise weight of stream 1, exponent [61:58] and mantissa [57:55]
   * - R
     - [62]
     - order, 1 when the columns were swapped by the sorted QR
   * - R
     - [63]
     - reserved, written 0
   * - W row k
     - [11:0]
     - w_k0 real
   * - W row k
     - [23:12]
     - w_k0 imaginary
   * - W row k
     - [35:24]
     - w_k1 real
   * - W row k
     - [47:36]
     - w_k1 imaginary

W entries are in units of 2^-10 (1024 is 1.0). R entries are in the units of z, so that z = R s / 16 for the grid points s. Row 0 of R and W belongs to the first column of the sorted channel, row 1 to the second. With order 0 the first column is stream 0, with order 1 it is stream 1.

Rotation
--------

For each subcarrier the rotation unit forms, for k = 0 and 1,

.. code-block:: text

   p_re = w_k0.re * y0.re - w_k0.im * y0.im + w_k1.re * y1.re - w_k1.im * y1.im
   p_im = w_k0.re * y0.im + w_k0.im * y0.re + w_k1.re * y1.im + w_k1.im * y1.re
   z_k  = sat(round(p_re, 10), n_k) + j sat(round(p_im, 10), n_k),    n_0 = 14, n_1 = 12

The sums are exact (26 bits) before the single narrowing. Row 0 needs the two extra bits. The rotation keeps the length of y, scaled by 2^e, but gathers it into fewer parts, and z0 = (r11 s1 + r12 s2) / 16 reaches ``15/16 (r11 + |r12.re| + |r12.im|)`` in a part. Both r11 and ``|r12|`` can come close to the strong column's norm, which is below 2,048, so a part of z0 reaches about 4,630 for 256-QAM even where every part of y fits in 12 bits. z1 = r22 s2 / 16 stays within 1,919.

K-best search
-------------

With s1 the symbol of the first sorted column and s2 that of the second, z0 = r11 s1 + r12 s2 and z1 = r22 s2 (all over 16). The search visits four real levels in this order:

.. list-table::
   :header-rows: 1

   * - Level
     - Symbol
     - Diagonal r
     - Centre term b (in sixteenths of a z unit)
   * - 1
     - s2 real
     - r22
     - 16 z1.re
   * - 2
     - s2 imaginary
     - r22
     - 16 z1.im
   * - 3
     - s1 real
     - r11
     - 16 z0.re - r12.re s2.re + r12.im s2.im
   * - 4
     - s1 imaginary
     - r11
     - 16 z0.im - r12.im s2.re - r12.re s2.im

At levels 3 and 4, s2 is the parent's decided symbol. The level's constellation size M is that of the stream that its symbol belongs to (stream 1 for s2 when order is 0).

Children and their distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a parent with centre term b, the child with level a has the residual x = b - r a, the rounded residual u = sat(round(x, 4), 11) limited to -1023 to 1023 (not -1024), and the distance increment e = u^2, which fits in 20 bits. The child's distance is d = min(d_parent + e, 2^20 - 1). The root has d = 0.

The first child a0 is the sliced point: a0 = -(M-1) + 2 c, where c counts the thresholds t in {r (2m - M) : m = 1 .. M-1} for which b >= t. With r = 0 this gives a0 = M-1 for b >= 0 and -(M-1) otherwise. The other children follow in zig-zag order. The step is +2 if b - r a0 >= 0 and -2 otherwise, and the levels visited are a0, a0 + step, a0 - step, a0 + 2 step, a0 - 2 step and so on, skipping levels outside the constellation, so that after one side ends the other side continues alone. For equally spaced levels this order has non-decreasing e, also after rounding.

A child other than its parent's first whose rounded residual saturates (the magnitude of round(x, 4) exceeds 1023) is pruned, and it ends its parent: the parent offers no further children. A parent also ends after its M-th child. The first child is never pruned, so each parent offers at least one child.

Survivor selection
~~~~~~~~~~~~~~~~~~

Level 1 has one parent, the root, and its survivors are its first min(4, M) children in zig-zag order, less any that are pruned. At levels 2 to 4 the parents are the survivors of the level before, in list order, and the level keeps K = 4 survivors by merging. Each merge step compares the next child (the head) of every parent that has not ended, takes the one with the smallest d, ties going to the lowest parent position, appends it to the new list and advances that parent. The merge stops after 4 steps or when every parent has ended. The new list is therefore sorted by d, and holds between 1 and 4 survivors.

A survivor carries its distance and the levels decided so far.

LLRs
----

The final list has survivors L_0 (smallest d) to L_(n-1). For each bit of each stream, the bit value of L_0 is b_ml and its distance d_ml. The counter-hypothesis distance d_c is the smallest d among the survivors whose bit differs from b_ml. If one exists, the magnitude is

.. code-block:: text

   mag = min(31, round((d_c - d_ml) * f, 16))
   f   = (8 + w[2:0]) << w[6:3]

with w the 7-bit noise weight of the bit's stream. The weight is a small float because the whitened noise in z spans more than three decades between a low-SNR QPSK group and a clean 256-QAM group, while R always fills its 12 bits. Its scale f / 2^16 runs from 2^-13 to 7.5, and one LSB of the 6-bit LLR is half a natural-log unit, so f = 2^17 / sigma^2 for a whitened noise of sigma^2 z units squared. If no survivor has the other bit value, mag = 31. The LLR is +mag when b_ml is 0 and -mag when b_ml is 1. Bits go back to stream order through the order bit, as listed in *mimo_det interface*.

Channel preparation
-------------------

Channel preparation turns one group's H and N into the R word and the two W words of a table entry. We whiten with the adjugate of N rather than with the inverse of its Cholesky factor L. With N = L L^H, the matrix M = sqrt(det N) L^-1 satisfies M^H M = adj(N) = A, where

.. code-block:: text

   A = [ n11    -n01 ]        det N = n00 n11 - |n01|^2
       [ -n01*   n00 ]

so the whitened channel G = M H differs from L^-1 H only by the scalar sqrt(det N), which the output scale absorbs. Everything the QR needs then comes from integer products of H and A: the squared column norms p_j = h_j^H A h_j of G, the cross term c = h_u^H A h_v and the determinant of H. Only three reciprocal square roots are needed, of det N, of the weaker column norm and of ``|det H|^2``, and all of them use the one routine given below.

Noise covariance
~~~~~~~~~~~~~~~~

The fields n00, n11 and n01 hold N = E[n n^H] in units of 64 LSB^2, that is ``n00 = E|n0|^2 / 64`` and ``n01 = E[n0 n1*] / 64``. A diagonal of 1 is 8 LSB rms of complex noise and 2047 is 362 LSB rms. Lower noise should be written as 1. It would add nothing, because a group with less noise than that and H at its usual scale of about 1,000 already fills R, and its weight is then set by R rather than by N. A diagonal field of 0 or below is taken as 1.

Sort and outputs
~~~~~~~~~~~~~~~~

The column with the smaller whitened norm p_j goes first and is called u, the other v. Order is 1 when u is column 1. The norms are compared as their normalized exponent and mantissa (below), exponent first, so two norms that agree to within the mantissa's rounding count as equal, and on a tie column 0 stays first. With y_u = A h_u and Delta = h0u h1v - h1u h0v (the determinant of H with its columns sorted), the outputs are, before rounding,

.. code-block:: text

   r11 = 2^e sqrt(p_u)
   r12 = 2^e c / sqrt(p_u)
   r22 = 2^e sqrt(det N) |Delta| / sqrt(p_u)
   W row 0 = 1024 * 2^e (y_u)^H / sqrt(p_u)
   W row 1 = 1024 * 2^e (Delta* / |Delta|) sqrt(det N) [ -h1u  h0u ] / sqrt(p_u)

Row 0 of W is q1^H M and row 1 is q2^H M, with q2 orthogonal to q1 and its phase chosen so that r22 is real and not negative. W H = R holds exactly before rounding. The noise in z is white, ``E|n_z|^2 = 64 * 4^e * det N`` in z units squared, so both streams take the same weight, and both weight fields hold the same value.

The scale is the power of two e = min(10 - K_v, -k_W). The first term puts the strong column's norm 2^e sqrt(p_v) in [1024, 2048), and every R field is at most that norm. The second keeps every W entry below 2.0, because an entry of W is at most 2^e sqrt(max(n00, n11)) in magnitude, and k_W = floor(log4 max(n00, n11)). With H at its usual scale the first term is the smaller, and R fills its 12 bits. When the strong column of H has a norm below about 1,024, R fills less of its range, because the W limit binds.

The weight is ``f = 2^17 / E|n_z|^2 = 2^(11 - 2e) / det N``, as the LLR section defines it, coded as (8 + w[2:0]) << w[6:3]. An f below 8 is written as w = 0 and one above 15 * 2^15 as w = 127. With R filling its range this happens for whitened noise above 128 z units or below 0.52 z units, and the LLRs are then over- or understated by the ratio.

Fixed-point program
~~~~~~~~~~~~~~~~~~~

The program works on 16-bit two's complement values and 32-bit sums of exact products. Every result is one narrowing of an exact sum:

.. code-block:: text

   narrow(x, s)    round(x, s) for s > 0, x for s = 0, x * 2^-s for s < 0,
                   then saturated to 16 bits, or to 12 bits for R and W fields
   bits(x)         bit length of x for x >= 0 and of ~x for x < 0 (bits(-2048) = 11)
   normalize(x)    x' = max(x, 1), k = floor((bits(x') - 1) / 2),
                   m = narrow(x', 2k - 13), so that x' ~ m 2^(2k-13) and m in [2^13, 2^15)
   rsqrt(m)        y = seed[m >> 10], then twice
                     a = narrow(y * y, 14)
                     b = narrow(3 * 2^27 - m * a, 14)
                     y = narrow(y * b, 14)
                   so that 1/sqrt(x') ~ y * 2^(-14-k)

The seed of index i (8 to 31) is round(2^14 (i (i+1) / 64)^(-1/4)):

.. code-block:: text

   15909 15045 14309 13672 13112 12617 12173 11774 11411 11080 10776 10496
   10237  9995  9771  9560  9363  9178  9003  8838  8681  8533  8392  8257

The routine is accurate to 2^-12.7 of its result over all mantissas. The program runs in the order of the table, which the model follows step by step. A complex product stands for its real products, and each sum is exact until its narrowing.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - Block exponents
     - b_N = bits of the largest of n00, n11, n01 re and im. b_j = bits of the largest part of column j of H, b_H = max(b_0, b_1). s_j = b_N + b_j - 13 raised to the next even number, s_D = 2 b_H - 13, k_W = floor((bits(max(n00, n11)) - 1) / 2)
   * - det N
     - (m_d, k_d) = normalize(n00 n11 - n01re^2 - n01im^2), inv_d = rsqrt(m_d)
   * - A H
     - For each column j, y0j = narrow(n11 h0j - n01 h1j, s_j) and y1j = narrow(n00 h1j - n01* h0j, s_j), each real and imaginary part separately
   * - Norms
     - p_j = Re(h0j* y0j + h1j* y1j) in units of 2^s_j, (m_j, k_j) = normalize(p_j), K_j = k_j + s_j / 2
   * - Sort
     - order = 1 when (K_1, m_1) < (K_0, m_0). Then u, v, K_u, K_v and m_u follow, and inv_u = rsqrt(m_u)
   * - det H
     - Delta = h00 h11 - h10 h01, Dn = narrow(Delta, s_D) in each part, (m_D, k_D) = normalize(Dn_re^2 + Dn_im^2), inv_D = rsqrt(m_D). With order 1, Dn is negated in the uses below
   * - Cross term
     - c = y0u* h0v + y1u* h1v, cn = narrow(c, K_u + K_v - s_u - 13)
   * - Scalars
     - e = min(10 - K_v, -k_W), q = narrow(m_d inv_d, 13), t = narrow(q inv_u, 14), g = narrow(t inv_D, 14)
   * - R
     - r11 = narrow(m_u inv_u, 27 - K_u - e), r12 = narrow(cn inv_u, 27 - K_v - e), r22 = narrow(m_D g, 27 + K_u - k_d - k_D - s_D - e), or 0 when Dn = 0
   * - W row 0
     - narrow(y0u* inv_u, s0) and narrow(y1u* inv_u, s0), s0 = 4 + K_u - s_u - e
   * - W row 1
     - z = (narrow(Dn_re g, k_D), narrow(-Dn_im g, k_D)), then narrow(-z h1u, s1) and narrow(z h0u, s1), s1 = 4 + K_u - k_d - e
   * - Weight
     - f2 = inv_d^2, p = bits(f2) - 1, m = narrow(f2, p - 3), and when m = 16, m = 8 and p = p + 1. x = p - 20 - 2 (e + k_d). w = 0 for x < 0, w = 127 for x > 15, else w = {x[3:0], m - 8}

The shifts s_j and s_D keep the exact sums within 16 bits, and the normalized exponents carry the scale from there to the outputs, so no value loses more than its rounding except through the bound in the first row. That bound is set by the largest input, so a column of A H that cancels strongly (noise correlated along the channel) keeps fewer significant bits.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - n00 or n11 of 0 or below
     - Taken as 1
   * - det N of 0 or below, that is ``n11 - |l10|^2 <= 0``, including an N that is not positive definite
     - normalize takes det N as 1, so sqrt(det N) = 1 and k_d = 0. W H = R still holds, with row 1 weighted as for det N = 1, and the weight is that of det N = 1
   * - Singular H, or Dn = 0 after its narrowing
     - r22 = 0 and W row 1 = 0, so z1 is zero and the stream found at levels 1 and 2 carries no information. The square root of ``|Dn|^2`` still takes it as 1, and r22 is then set to 0. Near a singular H, the phase of row 1 is only as precise as Dn, which turns z1 but leaves W H = R within a few LSB of r22
   * - A column of H that is zero
     - It is the weaker column, its norm is taken as 1, and R and W come out all zero, so neither stream can be detected. Firmware must not prepare a group in which a stream has no channel
   * - Rounding of a field at the top of its range
     - Saturated to 2047, for example r11 when the strong norm rounds up from 2047.5

Accuracy
~~~~~~~~

Against floating-point whitening and QR at the same scale 2^e, over 40,000 random groups with noise correlations up to 0.99, R is within 0.88 LSB in 99% of the groups and 7.8 LSB at worst (0.63% of the largest field), and W within 1.4 LSB in 99% and 16 LSB at worst (1.3%). The worst cases have noise correlations above 0.9 along a column of H, where the whitened noise is tens of z units, so the errors stay far below it. The weight's f is within its 3-bit mantissa's 6.25%.

Unit
~~~~

``chan_prep`` runs the program on one 16 x 16 multiplier and a 32-bit accumulator, issuing one product a cycle from a fixed microprogram of 125 steps with 105 products. A product is Booth coded in its issue cycle, reduced to a carry-save pair in the next and added in the third. The sum of a group is then narrowed in three more cycles. The first counts its magnitude bits, which a normalization needs, the second shifts it and the third rounds and saturates it. A product issued six cycles after the last product of a group can therefore use its result. We interleave independent groups to fill those six cycles. Twenty steps issue no product, five of them at the end while the last results are narrowed. Twelve 16-bit scratch registers, the exponents and the output fields each sit behind their own clock gate, and the unit gate runs while ``busy`` is high or ``start`` arrives, and for six more cycles after the last step while the stage B to F control settles.

A start is taken at an edge at which ``start`` is high and ``busy`` and ``bist_en`` are low. At that edge the unit copies the six staging registers, ``start_entry`` and ``start_table``, and ``busy`` rises. After the last step all three write requests rise together, and each falls at the edge at which its grant is high. ``busy`` falls at the edge of the last write. With every grant given at once, the last write is 126 edges after the start edge, and each cycle in which a request waits for its grant adds one. A start while ``busy`` is high is ignored. ``bist_en`` high at an edge stops a group at once. The program and any pending requests are dropped at that edge and nothing more is written.

Pipeline
--------

Edges are counted from the accept edge (0). With ``llr_ready`` high, a subcarrier's LLRs are in the output buffer at edge 34.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Cycles
     - Done at edge
   * - Accept, tag, address register
     - ingress
     - 1
     - 1
   * - Macro samples the address
     - coef_store
     - 1
     - 2
   * - W read data in the register at the macro pins
     - coef_store
     - 1
     - 3
   * - Table select and transport
     - coef_store
     - 1
     - 4
   * - Rotation, round and saturate
     - rotate
     - 3
     - 7
   * - Dispatch to a lane, R word arrives
     - coef_store, lane
     - 1
     - 8
   * - Level 1 (slice, residual, square)
     - lane
     - 4
     - 12
   * - Level 2 (children, four merge steps)
     - lane
     - 5
     - 17
   * - Level 3 (cancellation, slice, residual, four merges)
     - lane
     - 6
     - 23
   * - Level 4 (rows, four merges)
     - lane
     - 5
     - 28
   * - LLR (differences, weighted products, packing)
     - llr_unit
     - 5
     - 33
   * - Output buffer
     - egress
     - 1
     - 34

The output transfers at edge 35 with ``llr_ready`` high, so the 36-cycle bound leaves one cycle in reserve. Two cycles of the reserve are spent on sums that do not fit a cycle together with their operand selection. The cancellation selects its two products and reduces them with 16 z0 to a carry-save pair in one cycle and adds the pair in the next, so levels 3 and 4 start a cycle later. The LLR unit shifts each distance by the weight's exponent and reduces its product with the mantissa to a carry-save pair in one cycle, and adds the pair to a magnitude in the next. Stream 1 follows stream 0 a cycle later through the same three multipliers, and the LLRs are packed in a cycle of their own.

Unit interfaces
~~~~~~~~~~~~~~~

Every unit works on the core clock except ``axil_regs``. "At edge k" means that a registered output changes at edge k and holds through the following cycle, where the next unit samples it at edge k+1. Valid bits are flops reset by the core reset, clocked by their unit's gate (see Clock gating). Data registers are behind clock gates and are not reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Takes
     - Gives
   * - ``ingress``
     - ``sc_*``, ``mac_slot``, table in use and active table from ``table_ctrl``, ``bist_en``, one credit return a pop from ``egress``
     - At edge 1: ``issue_valid``, ``issue_table``, ``issue_addr[7:0]`` ({slot, tone[9:4]}), ``issue_lane``, ``issue_tone[9:0]``, ``issue_qam[3:0]``, ``issue_sample[47:0]``
   * - ``coef_store``
     - ``issue_valid``, ``issue_table``, ``issue_addr`` at edge 1, the write port of ``chan_prep``, ``bist_*``
     - At edge 4: ``w_valid``, ``w_row0[47:0]``, ``w_row1[47:0]``. At edge 7: ``r_valid``, ``r_word[63:0]``. ``bist_rdata`` from a register near the north pins
   * - ``rotate``
     - ``issue_*`` at edge 1, W rows at edge 4
     - At edge 7: ``z_valid``, ``z[51:0]`` (z0 real [13:0], z0 imaginary [27:14], z1 real [39:28], z1 imaginary [51:40]), ``z_lane``, ``z_tone``, ``z_qam``
   * - ``kbest_lane``
     - ``z_*`` and ``r_word`` at edge 7 when ``z_lane`` names it, registered at edge 8
     - At edge 28: ``list_valid``, four survivors (valid, s2 real, s2 imaginary, s1 real, s1 imaginary as 5-bit odd levels, d as 20 bits) in list order, ``w0``, ``w1``, ``order``, ``qam``, ``tone``
   * - ``llr_unit``
     - The lane's list at edge 28
     - At edge 33: ``out_valid``, ``out_data[95:0]``, ``out_count[4:0]``, ``out_tone[9:0]``
   * - ``egress``
     - Every LLR unit's output at edge 33
     - Buffer written at edge 34, ``llr_*`` ports, ``credit_return``
   * - ``chan_prep``
     - Start, entry, shadow table and a copy of the staging registers from ``table_ctrl``, abort on ``bist_en``
     - ``busy``, and three write requests (R word, W row 0, W row 1) with their own ready from ``coef_store``
   * - ``table_ctrl``
     - The command handshake from ``axil_regs``, ``mac_slot``, ``bist_en``, ``chan_prep`` busy
     - Active table, table in use, swap pending, start of ``chan_prep``, command acknowledge and read data
   * - ``axil_regs``
     - AXI4-Lite, status copies of core state
     - Staging registers, command handshake
   * - ``tx_pipe``
     - ``tx_in``
     - One flop stage. Two instances, one at each edge of the block

The ``chan_prep`` write port to ``coef_store`` has, for each of the three macros of an entry, a request ``prep_wr_valid[i]`` and a grant ``prep_wr_ready[i]``, with common ``prep_wr_table`` and ``prep_wr_addr[7:0]`` and the data ``prep_wr_r[63:0]``, ``prep_wr_w0[47:0]`` and ``prep_wr_w1[47:0]``. A word is written at an edge at which its request and grant are both high. A grant is low in a cycle in which the pipeline reads the same macro and while ``bist_en`` is high.

Clocks, resets and clock gating
-------------------------------

``core_clk`` (port ``clk``, 6.667 ns) runs every unit but ``axil_regs``, which runs on ``axi_clk`` (port ``axi_aclk``, 13.333 ns). The functional constraints give ``core_clk`` a period of 6.6665 ns, exactly half of 13.333 ns, because with 6.667 ns the timer finds no common period for the two clocks and times the crossings with no margin at all. Both come from one source with rising edges aligned, so paths between them are ordinary synchronous paths, timed with the 100 ps port skew that the chip may add on top of the usual uncertainty. Every register-clock edge is a core-clock edge.

Resets
~~~~~~

Each reset pin feeds the first stage of a synchronizer in its own domain, with asynchronous assertion of that first stage only. The later stages are clocked, and the last one drives the asynchronous clears of its domain's flops, so a reset starts and ends on a clock edge of its domain. ``scan_mode`` bypasses the synchronizers, so that scan test controls the reset pins directly.

The partner domain is told first and the domain's own logic resets later. The core synchronizer has four stages. Its second stage is registered in the register domain, where it drives ``STATUS.CORE_RESET`` and the SLVERR path, and its fourth stage resets the core logic. ``table_ctrl`` takes a command request only while the second stage is deasserted. A request reaches it one core edge after the register edge that raises it, and its acknowledge is answered at the next register edge. If the second stage asserts at core edge k, the core logic enters reset at edge k+2. A request taken at edge k or earlier is therefore answered by edge k+1, before the reset. A later one finds no acknowledge and is answered with SLVERR, because the register domain has registered the second stage by edge k+2 at the latest. Release follows the same order, so the register domain never acts on a core that has not yet left reset. The register synchronizer has three stages. Its second stage is registered in the core, where it withdraws any command handshake, and its third resets the register logic one register-clock period later.

A reset must be held for at least 8 register-clock periods (107 ns). That covers the three to four stages of each synchronizer, the partner's capture flop and a full command handshake.

Clock gating
~~~~~~~~~~~~

Even at full load the detector is busy for only 59% of the cycles of a symbol period, and a pipeline step holds data in about a third of them, so flops that are always clocked weigh heavily in the idle and half-load figures. Every data register bank therefore sits behind a clock gate (``clock_gate``, the kit's sg13g2_slgcp_1 with its test enable on ``scan_en``). Gating has two levels. A unit gate is enabled while any subcarrier is inside the unit, including the one arriving, and it feeds the bank gates of the unit's pipeline steps, each enabled by the valid bit of the step before. In idle the clock tree therefore stops at the unit gates. Every gate enable comes from a flop or a small OR of flops, so it is early in the cycle. Note that a control flop behind a unit gate is clocked about as late as the data banks, and the gates that it enables take their clock earlier, so such an enable has less of the cycle than one from a free-running flop.

The registers of ``axil_regs`` are gated by transaction, and the staging registers by the write that changes them. The macro read registers open for a functional read and for the delayed memory-test strobe. The read-back register behind ``bist_rdata`` opens only while ``bist_show_q`` is set. Its gate is fed by the free-running clock, because the unit gate of ``coef_store`` follows ``bist_read_q`` and can already be closed in that cycle.

Control registers sit behind their unit gate too, wherever its enable covers every edge at which they can change. A valid shift register can only clear while the gate is open, so each unit enable also takes the last valid bit (or the spacing count in ``ingress``). The lane phase bits have a gate of their own, enabled by any phase bit or the arriving valid. ``chan_prep`` holds its unit gate open with a 3-bit count for six edges after the last step, and for six edges after reset, because its stage B to F control follows the microcode word, which has no reset. Each of these units contains an assertion that at every edge at which its gate is closed, the registers behind it already hold what they would load. The bench runs them.

Registers that follow a signal from outside their unit sit behind a control gate of their own. It opens in every cycle in which one of those signals differs from what the registers hold, and throughout a core reset, so that registers without a reset settle during power-up. In ``egress`` it clocks ``llr_valid`` and the credit return, and opens while a result arrives or waits and for the cycle of the returned credit, because ``llr_ready`` matters only while ``llr_valid`` is high. In ``table_ctrl`` it clocks the table state, the slot and memory-test edges, the acknowledge and ``regs_reset_q``, and opens on a change of ``mac_slot``, while ``bist_en`` or either registered copy is high, while a swap waits, while ``cmd_req`` differs from ``cmd_ack``, and on a change of the register reset. The delayed memory-test strobes of ``coef_store`` open their gate while a strobe is set or arriving. Each control gate has a cover assertion like the unit gates. In ``ingress`` it clocks the credits and ``sc_ready``, and opens on ``sc_valid``, on a returned credit, or when ``sc_ready`` differs from what it would load without either. The flops that stay on the free-running clock keep reset working or belong to the register port: the reset synchronizers, and the state machine, response flops and command handshake of ``axil_regs``. The two pass-through stages are not part of the detector and are not gated. A flat synthesis of the RTL (``make synth``) counts the flops as follows, with the pass-through left out.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Free-running flops
     - Flops behind gates
     - Gated share
   * - Commit d248c7f, control on the free clock
     - 219
     - 8,818
     - 97.6%
   * - Control behind the unit gates
     - 55
     - 8,987
     - 99.4%
   * - Control gates on the units' inputs
     - 26
     - 9,426
     - 99.7%

The statement of work requires 90%. The input bank of ``ingress`` is enabled straight from a port (``sc_valid`` and ``sc_ready``), which keeps 66 flops from running in every idle cycle in which ``sc_ready`` is high. It has 3.35 ns of slack before layout. The control gates of ``ingress``, ``table_ctrl`` and ``coef_store`` also take ports (``sc_valid``, ``mac_slot``, ``bist_en``, ``bist_ren``), and the one of ``table_ctrl`` takes ``cmd_req`` from the register domain. These gates take their clock off their tap, 1.7 to 2.5 ns ahead of the registers that sampled those signals before (``full-10``, slow corner), and the input delays count from the mean register. A unit gate whose enable still misses 0.3 ns after the ungated heads have given back their cells therefore takes cells off the delay chain right below it and puts the same delay ahead of its clock pin (flow/clock_tree.tcl, Enables from ports). Its registers keep their arrival, and the moved cells run in every cycle (design review DR-48).

Power runs
~~~~~~~~~~

Power is judged from three runs of the testbench on the routed netlist, each one symbol period of 46.5 us (6,975 core cycles) long: idle (no tones), half load (512 tones) and full load (1,024 tones, ``sc_valid`` held high from the first tone). The ratios compare the detector's own standard cells only. The pass-through is every cell on the nets from ``tx_in`` to ``tx_out``, found by tracing those nets in the routed netlist (both stages, their repeaters and their clock leaves), and all three runs drive ``tx_in`` alike. Macro power is left out of the ratios.

The half-load limit sets the idle budget. In flow run ``full-3`` half load sat 50.4% of the way from idle to full load (21.38 = 6.02 + 0.504 x 30.47 mW), as the clock gates open for about half the symbol period's work. With that share, half load stays at or below 55% of full load only while idle stays at or below (0.55 - 0.504) / (1 - 0.504) = 9.3% of full load, so we budget 9.2%. Full load was about 36.5 mW in ``full-3`` and falls by whatever the always-on tree gives up, so the idle budget is about 3 mW. It is split by group as follows, against the idle figures of ``full-3`` and of flow run ``full-6``.

.. list-table::
   :header-rows: 1

   * - Group at idle
     - full-3 (mW)
     - Budget (mW)
     - full-4 clock stage (mW)
     - full-6 (mW)
     - full-9 (mW)
     - full-10 (mW)
   * - Always-on clock tree (root to the unit gates, ungated leaves, macro taps)
     - 4.43
     - 1.2
     - 0.92
     - 1.36
     - 1.40
     - 1.42
   * - Ungated flops
     - 1.08
     - 1.0
     - 0.29
     - 0.28
     - 0.28
     - 0.28
   * - Clock gates
     - 0.07
     - 0.1
     - 0.08
     - 0.07
     - 0.07
     - 0.07
   * - Gated flops and logic
     - 0.45
     - 0.5
     - 0.21
     - 0.26
     - 0.34
     - 0.34
   * - Total
     - 6.02
     - 2.8
     - 1.49
     - 1.97
     - 2.10
     - 2.12

The full-4 column comes from ``make power-cts`` on flow run ``full-4``'s clock stage (commit cba43db, before the W-row crossing), with the bench's three runs replayed on that stage's netlist and wires estimated from placement. There idle is 5.70% and half load 54.18% of 26.05 mW, and half load sits 51.4% of the way from idle to full load, so idle must stay under 7.4% of full load. The routed figures come from ``make power-ratio`` on the extracted wires. On ``full-6`` (final stage at commit 1f8e70a) idle is 6.82% and half load 54.66% of 28.92 mW, and half load sits 51.3% of the way from idle to full load, so idle must stay under 7.5% of full load there. On ``full-9`` (final stage at commit 3e3d870) idle is 7.20% and half load 54.84% of 29.22 mW, and half load sits 51.3% of the way from idle to full load; its always-on tree takes 0.04 mW more than full-6's at idle. On ``full-10`` (ECO and final stage at commit 500bc2b) idle is 7.25% and half load 54.86% of 29.23 mW, with half load 51.3% of the way; the ECO's clock-network edits put 0.014 mW more on its tree at idle than full-9's (``make power-ratio`` of each run).

In ``full-3`` the always-on tree was mostly balancing: 247 delay buffers (1.96 mW) and the sg13g2_buf_16 levels above the gates (1.90 mW). The budget leaves room for neither, so balancing delay must sit below the gates, where it stops in idle.

Size
----

The first full synthesis (flow run ``trial-1``, recorded in ``runs/``) gave 68,602 logic cells and 8,827 flops with two lanes, buffers and ties aside. Each lane is about 16,400 to 20,800 cells depending on the mapping, the rotation about 5,200, each LLR unit about 2,900, channel preparation about 6,300 and the output buffer about 1,500. Two lanes is the fewest that the throughput allows and already lands at twice the planned 32,000 cells, so ``LANES`` stays at 2. Three lanes would add about 20,000 cells and take the block further from the plan. The locked ceiling of 64,000 cells (with the allowance of 1.5 times at synthesis) still holds. Since flow run ``full-2``, ABC maps with ``&nf`` between rounds of restructuring, which left 57,635 logic cells and 5% less cell area, and cut the worst add-and-compare chains from 30 to 40 gates to about 24 (flow run ``nf-trial``).

The lanes are large because IHP SG13G2 has no full-adder cell, so every adder and squarer is built from two-input gates, and because the level units keep two children of every parent ready to hold the merge loop to one compare. The testbench simulates ``LANES`` = 2 only.

Floorplan
---------

The block is a 3:2 rectangle with its long side west to east, sized for 54% utilization of the routed block, counted as standard cells without fill plus macros over the core. The first sizing used the placed netlist and gave 62.5% once routed (flow run ``route-trial``), because the clock trees, hold buffers and repair after the tree grew the standard-cell area by 17.75% from global placement. The second used the clock stage of flow run ``full-1`` and gave a core of 2,340.00 x 1,561.14 um, which routed at 52.91% on flow run ``full-3``. The pipeline stages added for timing closure and the trees built by script then made the block smaller, and full-5's trial database came out at 51.64%, under the band of the utilization check. We sized it again from that database: 1.417 mm2 of standard cells after the ECO and 0.470 mm2 of macros (4 x 596.48 x 118.78 um2 plus 2 x 784.48 x 118.78 um2) give (1.417 + 0.470) / 0.54 = 3.49 mm2 at 54%, and 2% more for the repairs, which vary from run to run, gives 3.56 mm2. Rounded to whole sites (0.48 um) and rows (3.78 um) at a ratio of 1.498, the core is 2,310.72 x 1,542.24 um inside a die of 2,330.88 x 1,564.92 um (3.648 mm2, inside the outline goal of 3.74 mm2), where the trial's cells would sit at 52.94%. The standard cells grew by 7.59% from global placement on that trial, and the floorplan check holds the placed design to the routed utilization that this growth projects.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - W macros of table A
     - North core edge, from x = 70 um, 60 um apart
     - R0, pins down
   * - W macros of table B
     - Below table A across a 123 um channel
     - MX, pins up
   * - R macros of tables A and B
     - South core edge, centred, 1,574 um wide
     - MX, pins up
   * - ``ingress`` and ``rotate``
     - West, between the mouth of the W channel and the subcarrier pins
     -
   * - Lanes and LLR units
     - Middle, west to east, with ``egress`` at the east edge
     -
   * - ``axil_regs`` and ``chan_prep``
     - North-east beside the W block
     -

The 60 um gap west of the W block keeps the channel's west mouth open for the read data that goes to the rotation, and a crossing of 60 um between the two macros of each row lets it leave the channel southwards in the middle. Metal2 and Metal3 are obstructed over the macros and Metal4 nearly so, so a W row is a wall for routing from north to south. With the macros 4.8 um apart, flow run ``full-4``'s second global route (commit 72f5f99) took W row registers' nets and clock nets around table B's row (0.75 pF on one net, setup -6.6 ns), while the placement estimates saw them short. The channel holds both tables' W read registers, the table select and the write drivers. Every macro has a 10 um halo with no rows, and a soft blockage 30 um deep sits in front of each W macro's address, clock and strobe pins, where an early global route overflowed.

Each macro's read registers sit at its data pins, in the two rows just outside the halo. The pins are 11.24 um apart and a register is 16.8 um wide, so neighbouring bits alternate between the rows. The registers are fixed through global placement and legalized with the rest. Left to the placer, table B's R macro drove registers up to 300 um away, and six of its ``A_DOUT`` pins carried up to 78.4 fF at the typical corner against the macro's 64 fF limit (flow run ``full-3``). Every ``A_DOUT`` net has the read register as its only load, because the memory-test read-back and the table select both take the register's output.

The memory-test read data is registered twice. The read registers at the macro pins feed an AND-OR selected by ``bist_show_q``, and a 64-bit register takes its result and drives ``bist_rdata`` directly. The AND-OR crosses up to 1.5 mm from the R row, but it now has a whole cycle, and the register is meant to sit near the north pins with only a short hop left to the port. This costs one cycle of read latency and 64 gated flops. The flow does not fix the register's place. On full-6 half of the 64 registers sit within 80 um of their pins and the farthest about 750 um away (``bist_rdata[25]``, in the W channel), and every ``bist_rdata`` output met its budget at sign-off with at least 1.162 ns to spare at the slow corner (flow run ``full-6``). Without the register, the AND-OR drove the ports within their 2.7 ns output budget, which leaves 3.77 ns from the mean clock arrival. In ``full-3`` the launching ``bist_show_q`` register was clocked 0.51 ns after the mean, and the read-back that placement repair had left at +0.01 ns read -0.755 ns at sign-off. The best placement repair tried since reached +0.234 ns at detailed placement (run record ``flow-io``), while ``full-3`` lost 0.3 to 0.5 ns on these paths after placement to the clock tree and the routed wires, and the ECO cannot add repeaters on extracted wires. Setup repair at detailed placement still works to an output budget 0.7 ns tighter on these ports. Setup repair had taken the repeaters off a 1.2 mm read-back net, so wires over 400 um get repeaters again after it, and a second setup repair sizes them.

Pins are placed by edge. The west edge takes ``sc_*``, ``mac_slot`` and ``tx_in``, the east edge ``llr_*`` and ``tx_out``, and the north edge, east of the W block, the AXI4-Lite port, the memory-test pins, clocks, resets and scan pins (339 pins in 853 um).

Power grid
~~~~~~~~~~

The grid has Metal1 rails, 1 um Metal5 straps between the rails and 2.2 um TopMetal1 straps on a 75.6 um pitch, at least 5 um apart, which carry the block's supply pins. Each SRAM gets 3 um Metal5 stripes on a 24 um pitch across its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). Signals use Metal1 to Metal5, and nothing is drawn on TopMetal2, which belongs to the chip. Static drop is judged with the block's own 2% limit, with feed points where the chip's TopMetal2 rails cross the TopMetal1 straps.

Scan
~~~~

Every flop is replaced by its scan twin before the power grid is built, and global placement stitches four chains in placement order, of 2,206 or 2,207 flops each (flow run ``trial-1``). The register domain comes first in chain 0, with a lockup latch (sg13g2_dllrq_1) where the chain passes to the core domain, so every chain ends in the core domain and none ends on a synchronizer's first stage. In shift mode both clocks run at 20 ns and ``scan_mode`` bypasses the reset synchronizers.

Placement
~~~~~~~~~

Detailed placement repairs setup with a margin of 0.3 ns. On flow run ``full-6`` it reached +0.265 ns on the resized outline, 35 ps short of that aim, against +0.292 ns on the outline of full-5. full-9 and full-10, whose placement stages equal full-6's, read the same +0.265 ns.

Clock trees
~~~~~~~~~~~

Each clock has a short always-on trunk that ends at the unit gates, and everything below a gate is built and balanced so that it stops with the gate. The trees are made by flow/clock_tree.tcl, which finds the gates and registers from the netlist. Only the leaf nets are left to OpenROAD's tree builder, named one by one with ``-clk_nets``.

``core_clk`` enters at ``clk`` on the north edge and ``axi_clk`` at ``axi_aclk`` beside it. Every load of a clock port is either a unit gate (sg13g2_slgcp_1) or a register that runs on the free clock. A unit here is a top-level instance, or the lane or LLR unit below ``g_lane``. From the port down, the tree has these levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed at
   * - Root
     - One buffer per clock
     - 10 um inside the core below the port
   * - Branches
     - One buffer for each group of up to 8 taps
     - Centre of the group
   * - Unit taps
     - One buffer per unit, or one for each group of 8 where a unit has more root loads (``axil_regs`` has 27 gates)
     - Centre of the unit's gates and ungated head
   * - Unit gates
     - The RTL's unit gates, moved to the centre of what they drive
     - Centre of the bank gates and registers below
   * - Gate drivers
     - A buffer at the output of every gate that drives lower gates, and one for each group of 8 of those
     - Beside the gate, and at the centre of each group
   * - Ungated heads
     - One delay cell per unit ahead of the unit's ungated registers
     - Centre of those registers
   * - Leaves
     - The builder's clusters of at most 8 registers within 60 um
     - Centre of the cluster

The pass-through stages get taps of their own, so that their clock leaves are counted with them and not with the detector.

Buffers are sized by the net that they drive. Trunk buffers, and the group buffers below a gate that drives more than 8 lower gates, get sg13g2_buf_16 only where the net spans more than 1,200 um, sg13g2_buf_8 above 250 um and sg13g2_buf_4 below. The builder is given sg13g2_buf_4 alone. A gate cell is too weak for the wire across a unit, so a gate that feeds lower gates drives a single buffer beside it. Two rules keep every pin within the kit's fanout of 8 and every register clock pin within 150 ps at the typical corner:

- The builder's own root buffer can drive all first-level buffers of a leaf net, so such nets are split into groups of 8 (flow/clock_split.tcl).
- The builder puts registers that lie far apart into one cluster, which in an early trial left 49 pins between 150 and 500 ps. Every clock net with a register load is therefore cut in halves, with a buffer for each part, until each part lies within 250 um, and registers that lie together far from their driver get a buffer beside them.
- The nets above the leaves are cut too. On full-6 the own clock report found 35 clock-network pins over 150 ps at the typical corner, none of them a register or macro clock pin, all on trunk, tap and gate-group nets: sg13g2_buf_16 nets over 1,500 um across (u_coef_store's capture gates at 322 ps, a branch input on the root net at 299 ps), and tap nets that the macro taps had joined from up to 975 um away (400 ps at their delay cells). Every clock net without register loads that spans more than 1,200 um has its loads split within 600 um, with a buffer for each part of several loads, and every wire from a driver to a load or part buffer longer than 900 um gets repeaters at even steps. A macro tap gets repeaters in the same way where its trunk net lies more than 900 um away, so that its delay chain stays beside the macro and the trunk net stays short.
- The slew of every clock net is then checked on the placement estimate at the slow corner, where the tree is built: a net whose worst load reads more than 200 ps gets its buffer one size up, and before the balancing a trunk net that stays over with sg13g2_buf_16 is cut as above. Nets below the unit gates are only sized there, because a cut on a gate's group net delays the lower gates below it, which the balancing cannot take back. After the balancing, the macro taps and the port moves, buffers below the trunk are only sized and the trunk keeps its sizes, so the balance holds: on full-7 a tap buffer sized up after the balancing brought ``u_table_ctrl``'s unit gates 0.14 ns early. A tighter limit on nets over 600 um, where the wire sets the slew and extraction at the typical corner read 0.82 to 0.94 of the slow estimate on full-6, was tried at 160 and 180 ps: it put 0.20 to 0.22 mW more on the always-on tree and would take half-load power to about 55.0% of full load, so the power target takes precedence and the long nets rest on the cuts.

The builder's dummy loads are turned off, because the units are balanced by delay cells below the gates and the dummies only add capacitance. The builder's wire repair is off too, because it put sg13g2_buf_16 repeaters on the trunk.

Balancing
^^^^^^^^^

The builder balances each leaf net on its own, so the units come out as far apart as their depths. We balance them by measured arrivals at the slow corner. The latest unit's mean register arrival is the target of its clock. Delay cells go right below each unit gate until the mean of all the unit's registers meets the target, then below each bank gate level by level, and last ahead of the registers that a unit gate drives beside its bank gates. All of these stop with their gate in idle. A chain takes sg13g2_dlygate4sd3_1 (0.60 ns each on this block) and sg13g2_dlygate4sd1_1 (0.20 ns) for the rest, because the long cell gives three times the delay for about twice the power. Both delays are measured by putting one cell of each kind below the earliest unit gate, and the two cells are taken out again before that unit is balanced like the others. Two bank gates have a lead on the target. The ``w_select`` gate of ``coef_store`` is brought 0.25 ns ahead, because the W row registers launch into 4.9 ns of product logic in the rotation. The rotation's product gate is held back by one short cell, because its registers launch only into the final add, which has room, and on the global routes of full-15 the W rows still came 0.59 ns after them at the slow corner.

The ungated registers of each unit hang on their head, which takes them off the trunk, and get delay cells there up to the same target. These chains are always on, but an ungated register that is early would cost setup on every path into it from a gated one, and hold buffers on every path out. A unit gate takes its clock straight off its tap, however, while the registers that launch its enable sit on a head balanced to the target, so the enable loses most of the tree's latency. Where a unit gate's enable has less than 0.3 ns of setup slack, the heads of the registers that launch it give back delay cells, as far as setup into those heads' own registers leaves 0.3 ns. On the trial tree this took 1.0 ns off the head of lane 1 and 0.6 ns off that of lane 0, and so the ``phase`` registers of lane 1 are the earliest of the core clock (1.84 ns at the slow corner against a mean of 3.01 ns). The trunk carries no balancing delay, except the register clock's chain described below.

Macros and the register clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The six macros come off the core clock while the trees are built. Each then gets an sg13g2_buf_8 beside its clock pins, fed through delay cells from the nearest trunk net with room, so that ``A_CLK`` arrives at least 0.3 ns ahead of the mean of the macro's read registers. The chain is rounded down to whole cells, and once all six taps are in, a tap whose lead came out under 0.3 ns loses the cell next to its buffer and gets short cells back for what that cell gave beyond the lead. On the trial tree the leads are 0.30 to 0.47 ns. The SRAM read path from ``A_CLK`` binds, while the address has several nanoseconds to spare.

The register tree is short and gets its delay from a chain ahead of its root buffer. That chain belongs to the trunk and is always on, and it is the trunk's only delay cells. It first brings the register tree's mean arrival to the core mean at the slow corner. Because delay cells give less than half their slow delay at the fast corner (0.43 on this block), the crossings' hold at both corners then decides the rest. The script reads hold from each clock into the other at the slow and fast corners and adds the delay that leaves the worst of the four highest, within 0.3 ns of setup from the register clock into the core. On the trial tree the mean match left hold at -0.407 and -0.288 ns into the core (slow and fast) and at 0.000 and -0.024 ns the other way. One more sg13g2_dlygate4sd1_1 (0.24 ns at the slow corner here) moved these to -0.170, -0.198, -0.262 and -0.124 ns, and setup into the core to 1.260 ns, so that hold repair on the crossings starts from -0.26 ns instead of -0.41 ns. Once the trees exist, the constraints are read again (the port delays count from the mean arrival) and setup and hold are repaired.

The clock report gives the offset between the two trees' mean arrivals but does not judge it. Every crossing is timed with both trees' real arrivals and with the chip's 100 ps port skew in its uncertainty, so the crossings' slack decides.

Port registers
^^^^^^^^^^^^^^

Sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival (0.6 ns in shift) at every corner. The deepest register subtrees put some of them further out: chan_prep's command registers sat 0.542 ns late on full-5's trial. Once the trees are balanced, the port registers of either mode more than 0.15 ns late on estimated wires are taken off their leaves and given a subtree of their own: for each net right below their gate (or below their ungated head), one sg13g2_buf_8 off that net drives a sg13g2_buf_4 for each group of up to 8 of them, and delay cells ahead of the sg13g2_buf_8 bring their mean back to the clock's mean. The sg13g2_buf_8 and its delay cells sit beside the driver of the net above, which so gains one short load. Rules that moved each register one net up at a time, as full-6 did, loaded the nets that took them and delayed the rest of their subtrees: on full-7's clock stage they left the worst port register at +0.341 ns after three passes with the nearest net and at +0.779 ns with the first net that gains enough. The shift mode's port registers are found with ``scan_en`` and ``scan_mode`` held at 1, as the shift constraints hold them: there the reset port reaches the asynchronous resets directly, and ``u_chan_prep.drain[0]`` is one of them. On full-6, which moved the functional mode's registers alone, the move left no port register more than 0.244 ns from the mean on estimated wires, but at sign-off three registers ended 0.524 ns late in the functional mode (``u_coef_store.bist_rdata[23]``) and two 0.630 ns late in shift (``u_chan_prep.drain[0]``) (flow run ``full-6``). The read-back registers lie under ``core_clk_tap_5``'s net, which the macro taps had stretched to 975 x 503 um and which extraction read much slower than the estimate, so they came 0.28 ns later against the mean than estimated; the long-net cuts above take that net's far loads off.

The clock stage still judges port registers on placement estimates, and on this block those estimates miss the read-back subtree by 0.3 to 0.4 ns against routed wires: the read-back gate sits at the W channel's east mouth and its registers along the north edge, and the clock wires, routed on Metal4 and Metal5 only, go round table A's W macro, which closes Metal4 (flow runs ``full-6`` and ``full-7``). The port registers are therefore trimmed once more on routed parasitics, in the global-route stage after its first route and in the ECO on the extracted wires (flow/clock_trim.tcl). The delay cells on the clock path from the root to the worst port register are swapped one at a time among sg13g2_buf_2, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1, taking each time the swap that brings the worst port register nearest the mean, until every port register is within 0.3 ns of the mean (0.4 ns for those on a port path in shift only) or no swap helps. A swap is judged by the arrival that it gives at the worst register, measured after the swap, applied to every register below the cell and to the mean in proportion; on full-7b's global-route database 773 registers below one cell moved by -0.496 ns and the mean by -0.0407 ns against -0.0406 ns predicted. A cell above more than a tenth of its clock's registers is not swapped, so that the trunk stays as built, and a swap that takes setup at the slow corner more than 50 ps below the present worst (or below -50 ps) is not taken, because the ECO's setup repair only sizes. The margin of 0.2 ns inside sign-off's limits covers the step from global-route parasitics to extraction (``u_chan_prep.drain[0]`` read 0.07 ns later at sign-off than on full-6's global route) and the wires that the repairs after the trim move. A port register without a clock arrival at the slow corner stops the stage. Ahead of the trim, each buffer driving register clock pins over 150 ps at the slow corner becomes sg13g2_buf_16, as the ECO would do later, because those registers then arrive earlier and the trim must see it. On flow run ``full-8`` the global route's trim read ``u_coef_store.bist_rdata[35]`` at +0.437 ns and swapped the sg13g2_dlygate4sd3_1 below the read-back gate for a sg13g2_buf_2 (-0.507 ns below it), the ECO found every port register within its target, and sign-off read the core clock's port registers within 0.333 ns of the mean at the slow corner (0.454 ns in shift), against 0.524 and 0.630 ns on full-6.

Ungated registers
^^^^^^^^^^^^^^^^^

What stays on in idle is the trunk, the ungated registers with their leaves and heads, and the macro and register-clock chains. In the trials below the detector's 181 ungated flops took 1.10 mW at idle themselves, and their leaves about 1.1 mW more, because the registers are spread over their units. The trunk took 0.81 mW, mostly in wires of up to 2.4 mm that reach the pass-through stages in the south corners and the R macros on the south edge. Most of them decide when the others run and have to stay on the free clock. Two groups could sit behind their unit's gate with a change to the RTL:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ungated registers
     - Could sit behind the unit gate
   * - ``table_ctrl``
     - ``table_valid``, ``swap_pending``, ``slot_q``, ``active_table``, command handshake, ``bist_q`` (9)
     - No
   * - ``ingress``
     - ``sc_ready``, ``in_valid``, ``issue_valid``, ``lane``, ``gap``, ``credits`` (10)
     - No
   * - ``rotate``
     - ``step_valid`` (6)
     - No
   * - Lanes
     - ``phase`` (20 each), which enables the lane's gates
     - No
   * - LLR units
     - ``valid_1`` to ``valid_3``, ``out_valid`` (4 each)
     - No
   * - ``egress``
     - Pointers, ``used``, ``llr_valid``, ``credit_return`` (14)
     - No
   * - ``coef_store``
     - Read and select pipelines (10), ``bist_read_q`` (6), ``bist_show_q`` (6)
     - ``bist_show_q``, which follows ``bist_read_q``, a term of the unit gate's enable
   * - ``chan_prep``
     - ``step``, ``running``, ``pending`` (11), ``dest_b`` to ``dest_d``, ``form_b`` to ``form_d``, ``shift_c``, ``mode_b`` (36)
     - ``dest_*``, ``form_*``, ``shift_c`` and ``mode_b``, if ``busy`` stays high until they have flushed to ``D_NONE`` and ``F_NONE``
   * - Reset synchronizers, ``axil_regs``
     - Synchronizer stages, state, response flags, command handshake (3 and 19 in the register domain)
     - No

Moving those 42 flops would save about 0.5 mW at idle, half in the flops and half in their leaves. The RTL has since moved the control registers behind their unit gates, which leaves 55 of 219 free-running flops in flat synthesis. The following estimate was made before a tree had been built on that netlist; full-6's routed figures are in the idle table above. On trial 9 of ``clock-trial``, measured again with the current power script, idle is 3.573 mW (1.100 mW of it in the 182 ungated flops) and full load 29.143 mW. If 75% of the ungated flops move, as in synthesis, and their leaves go with them in the same share, idle falls by about 1.65 mW to 1.9 mW, or 6.6% of full load. If the leaves give up only half that share, idle is 2.3 mW, or 8.0%. Both lie under the 9.2% budget. Half load would fall by about half as much as idle, to between 54.4% and 55.1% of full load, because the moved flops are clocked while their unit works.

Trial figures
^^^^^^^^^^^^^

The figures below come from flow run ``clock-trial``, which rebuilt the clock stage on the placement of flow run ``full-3`` (its ``detail_place`` database). Power comes from the project's power script at the typical corner, with each run's activity replayed on the trial's own netlist and wires estimated from placement by the tool's defaults (no extraction). The baseline is the same measurement on ``full-3``'s own ``cts`` database. Slew is read at the typical corner, and arrivals midway between early and late at the slow corner, as the clock stage reports them, both on wires estimated with the flow's fitted layer values. Slack before repair is taken once the constraints are read again, from a run of flow/clock_tree.tcl alone without the scan-enable repair that the clock stage runs first, and for ``full-3`` from a rerun of its clock script on the same placement up to that point.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-3`` clock stage
     - Clock stage of flow run ``clock-trial``
   * - Clock tree at idle, full load (mW)
     - 4.54, 15.30
     - 2.18, 6.86
   * - Detector at idle, full load (mW)
     - 6.14, 36.07
     - 3.58, 28.96
   * - Idle, half load (% of full load)
     - 17.02, 58.84
     - 12.36, 57.30
   * - Register clock pins over 150 ps at typical (worst)
     - 3 (0.272 ns)
     - 0 (0.101 ns)
   * - ``core_clk`` register arrivals at slow, min, mean, max (ns)
     - 3.866, 4.190, 4.617
     - 2.610, 2.885, 3.441
   * - Register tree mean less core mean, slow and fast (ns)
     - +0.051, -0.017
     - +0.039, -0.089
   * - Setup WNS, TNS before repair (ns)
     - -1.378, -118.5
     - -0.817, -63.5 (tree alone)
   * - Setup WNS, TNS after repair (ns)
     - -0.927, -46.5
     - -0.903, -35.6
   * - Hold WNS before and after repair (ns)
     - -0.443, 0.050
     - -0.378, 0.050
   * - Clock buffers
     - 2,185 buf_16, 253 buf_8, 167 buf_4
     - 4 buf_16, 26 buf_8, 2,663 buf_4, 151 delay cells

The clock stage of ``clock-trial`` ran at commit 02f43e8 on 3 threads in 1,246 s. With the review's fixes and the flow platform's Liberty, flow run ``clock-review`` ran the stage in 1,147 s and ended at -0.803 ns of setup (TNS -48.2 ns) and +0.050 ns of hold, with the crossings' hold at least 0.055 ns and three unit gate enables still short by up to 0.106 ns. The crossings between the two clocks met there with at least 1.201 ns of setup slack at the slow corner and 0.067 ns of hold at the fast corner. An earlier run of the stage with the builder's dummy loads still on reached -0.803 ns after repair, so the repair moves the worst slack by about 0.1 ns between close starting points. The run record gives the trials that led to this structure.

The always-on part is still too large for the idle target. Without a change to the RTL, the trunk (0.81 mW), the ungated flops (1.10 mW) and their leaves (about 1.1 mW) leave idle at 12.4% of full load, above the 9.2% at which half load would come to 55%.

Routing and ECO
~~~~~~~~~~~~~~~

Global routing gives up 60% of Metal2's tracks, 15% of Metal3's and 15% above, because crowding on Metal2 slows detailed routing most. On full-3's clock tree 65%, 35% and 15% routed without overflow with a fifth less demand on Metal2 than the earlier 50%, 25% and 10%, while 50% on Metal3 still overflowed after 50 extra iterations (flow run ``gr-repair``). Since then the W channel's east mouth has needed more horizontal tracks, and on full-6 Metal3 at 15% left no overflow after the repairs where 20% had left one horizontal track over in a few gcells (flow run ``full-6``).

The global-route stage times on merged parasitics. Within a gcell the global route has no wire, and the estimate from the gcell centres read nets under 5 fF at 1.9 times their extracted capacitance on full-5's trial database, while the placement estimate read nets over 100 fF at 0.6 times. Each net of 20 fF and more therefore takes its global route and each shorter net the placement estimate, and on that database setup slack then read 0.024 ns from the extracted on average over 21,333 endpoints, against 0.136 ns on the global routes alone. The stage ends with a last repair, twice at most, on what the final incremental route leaves: sizing for setup and hold buffers with 0.03 ns of margin. Clock nets are routed on Metal4 and Metal5 only. With every layer open to them, the clock port's net read 0.32 ns to the core root buffer at the fast corner in full-3's global route, against 0.10 ns extracted, so hold at the macro data pins looked 0.18 ns better at global routing than at sign-off. On Metal4 and Metal5 it read 0.16 ns.

After global routing, slew and capacitance are repaired to 30% and 25% below the kit's limits, because the global-route estimates read low on long nets. A ``sg13g2_nor2_1`` driving the enable of a channel-preparation output gate 775 um away read 2.06 ns there and 2.74 ns extracted, against a limit of 2.51 ns. ``scan_en`` and ``scan_mode`` are freed for this repair, since the resizer skips nets under case analysis. Hold is then repaired with a margin of 0.1 ns in the functional mode and again in the shift mode. The shift constraints can't be read into the session, because their input delays on the reset ports could not be taken off again, so the stage sets the shift mode's differences on top of the functional constraints (both scan ports high, hold from ``rst_n`` and ``axi_aresetn`` timed from the mean register) and removes them afterwards. On full-3's global routes this found the same worst shift-mode path as the shift constraints (-0.141 ns at the fast corner).

Detailed routing starts only from a global route with setup within 50 ps of the target at the slow corner, no overflow, hold met in both modes at the slow and fast corners, and no slew, capacitance or fanout violation at either corner. The global routing stage writes these figures, and the routing stage reads them before it opens the database (flow/route_gate.tcl). Overflow is the total of the router's final congestion report, counted on each layer after layer assignment, after the stage's last route. The router's congestion report file lists the edges of its two-dimensional grid that stay over after its extra iterations, and those need not be over on any layer: on full-7b's global-route database (commit 02d40cb) the file listed two edges one horizontal track over, at x 1,318 um under a TopMetal1 strap, while a complete route of the same database read no overflow on any layer, and the two edges kept capacities of 22 and 24 with the Metal3 and Metal5 adjustments at 15%, 10% and 0, so they don't follow the layers' tracks. The count of those edges is written beside the overflow.

Every net that crosses an SRAM macro's edge has an sg13g2_antennanp diode of its own beside each macro input and beside each gate that a macro output drives. check_antennas and repair_antennas count a macro pin's gate and metal from its LEF only, and not the macro's inner wires, which take up to 41% of the limit, so such a net can break the antenna rule in the GDS while the router's check passes, and a new route moves the fault to another net. The global-placement stage puts the diode of each macro data input on the free site nearest the pin, beyond the keep-out ring, and holds it there while the cells are placed around it. The detailed-placement stage keeps three sites free to the right of each gate that a macro drives while it legalizes, and puts that gate's diode on the nearest free site. A macro clock input gets its diode once the clock tree is built, on the tree's leaf net, since before it the diode would stay on the tree's root. A repair that buffers such a net or splits a tie net leaves the diode on the driver's side, so each stage that places diodes first moves such spare diodes back to a pin or gate within reach that lacks one (global placement's own buffers and the tie split left 855 of 1,424 macro data input diodes so on full-17). The global-route stage and each ECO round add the diodes that nets new from their repairs lack, and a gate with no free site within reach first gets three sites kept free beside it while the legalizer runs once (flow/macro_diode_room.tcl). Each of these stages stops when a macro input has no diode of its own within 30 um of the pin's centre, or a gate none within 10 um of its cell (flow/macro_diodes.tcl). Placed only after the cells, the diodes found no free site within reach of 349 pins and gates where the registers crowd table A's R macro (trial on full-16's placement at adb10c8). The GDS is then read with the kit's antenna deck made strict, so that on each layer a gate counts as protected only by a driver or diode that the metal up to that layer joins to it, and every gate is held to the limit of 200 for a gate without a diode (``make antenna-strict``, an own check of sign-off). A ratio up to 220 may stand in that reading ('signoff help closing', section ihp-sg13g2); a higher one fails the check. Antennas are also repaired with sg13g2_antennanp diodes after global routing and again after detailed routing. Wires are estimated throughout with layer values fitted to an extraction of this block, because the technology LEF's values gave half the capacitance and a placement that missed setup by up to 3 ns once routed.

The extraction rules are nominal. Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times, so the flow scales its wire estimates the same way and reads the extracted SPEF once for each corner, with the capacitance unit of that corner. The standard cells are timed with the OpenROAD platform's Liberty for IHP SG13G2, which sign-off also reads, and not with the PDK's later revision. On ``full-3``'s final database the nominal capacitance made the flow read the ``bist_rdata`` outputs 0.31 ns better than sign-off, while the PDK's Liberty read the worst core path 0.19 ns worse, so that the flow's worst slack came out near sign-off's by chance. With both settings (commit 791ae6a) the flow reads setup and hold within 5 ps of sign-off there (run record ``flow-io``). On full-6 the ECO read setup at +0.010 ns and sign-off at +0.0098 ns.

Fill follows the ECO (sg13g2_fill cells only, because the kit's decap cells break M1.b beside routed wires), and the GDS is streamed by KLayout from the final database.

A timing ECO on the routed database (flow/eco.tcl) runs between detailed routing and fill. A first scripted ECO on the route trial left 838,435 router violations, because a full global route gave every net fresh guides on top of its existing wires. Its earlier stop with DRT-1010 came from extracting parasitics in the same session, which reorders the wires of 822 nets so that the router reads a diagonal segment back. A second script reads the routing stage's SPEF instead, repairs hold and setup with only new and resized cells free to move, and wraps the edits in an incremental global route, so that only the 6,734 nets it touched were routed again. On the route trial it changed 2,048 cells, and the router was still clearing 546 violations in one spot of 120 x 40 um after 12 iterations, where the hold buffers of the register-port staging had landed. On full-2's routed database the same script changed 447 cells, routed 2,261 nets again with no violation and moved setup from -1.287 to -0.741 ns and hold from -0.024 to +0.046 ns (flow run ``full-2``, What followed).

The ECO opens the routed stage with placement estimates and then reads the routing stage's SPEF, so that untouched nets keep their extracted values and a net that an edit changes is estimated again from the placement. The constraints are read once, after the parasitics, because the port delays take as reference the register nearest the mean arrival, chosen when they are read. In order, the ECO strengthens the clock nets whose pins other than register and macro clock pins read over 135 ps at the typical corner (below), splits clock nets over the fanout limit (antenna diodes count as loads), gives each clock leaf whose register pins are over 150 ps at the slow corner a stronger or twin buffer (or, where the loads sit together far from their sg13g2_buf_16, a buffer halfway to them), trims the port registers' delay cells on the extracted wires as described under Port registers and then reads the functional constraints again, leaves the register tree's delay chain as the clock stage set it, frees ``scan_en`` and ``scan_mode`` for an electrical repair, repairs hold and setup, and strengthens overloaded drivers: a driver on a failing path with a slew over 0.5 ns, any signal driver over 1.2 ns, and any driver of a macro pin over 0.5 ns gets sg13g2_buf_16 (a buffer is resized, any other cell gets one beside it). The resizer cannot insert repeaters on a net whose wires come from the SPEF, which left the ``bist_rdata`` mux's millimetre-long nets on a ``sg13g2_nand2_2`` or a ``sg13g2_buf_2``. Setup and hold are then repaired again, setup to 0.1 ns above 0 because the changed nets are timed on placement estimates until they are routed (on full-6 a repair to 0 read -0.047 ns once routed and extracted), and hold once more under the shift constraints, because ``scan_mode`` bypasses the reset synchronizers (full-2 missed hold by 0.106 ns from ``rst_n`` and removal by 0.103 ns from ``axi_aresetn`` there). When the result misses +0.055 ns of setup or 0 of hold on its own extraction, or leaves a clock-network pin over 140 ps on a net under a buffer, the ECO runs again from its own database and extraction, three rounds at most. Setup must end at +0.05 ns at sign-off, and the 5 ps stand for the flow's agreement with sign-off. Each round records its number and what it missed in its record (``eco.txt``), and a round 1 deletes the round files of an earlier build. The leaf edits below run in the first round only. No fourth round runs, so a run whose third round still misses ends with the miss, which the last round prints. Every round keeps its database and extraction, and the stage ends on the round with the best setup among those with no hold miss and no clock-network pin over 140 ps, or on the last round where none qualifies (``kept_round.txt``), because full-14's third round read -0.004 ns against +0.027 ns after its second. Every round aims 0.2 ns above 0 and may buffer the worst endpoints (at most 0.1% of the cells), since release 1.2's first rounds, which only sized towards 0.1 ns, gained 10 to 18 ps (full-10 and trial T3 of runs/full-11.rst) and its second rounds 70 to 100 ps. Those settings came from the later rounds, because on flow run ``full-8`` the first round ended at +0.101 ns in its session and at -0.106 ns extracted, on two lane-1 endpoints behind sg13g2_a221oi_1 gates, which have no stronger size, and two more rounds of sizing alone read -0.013 and -0.073 ns (trials on that database). Release 1.2 went on only below +0.010 ns, and full-9's routed database ended its second round at 0.000 ns extracted and +0.0001 ns at sign-off, where a third round read +0.036 ns (flow runs ``full-9c`` and ``full-9d``, runs/full-10.rst). A second routing of commit 3291883 then ended at +0.058 ns after its third round, so the margin now sits in the round rule. Timing of the result is read in a session of its own (flow/eco_report.tcl), because the shift constraints leave input delays on the reset ports that the functional constraints don't set and OpenSTA can't unset. That session also counts slew and capacitance violations on the extracted wires, and fanout on the database, since OpenSTA's fanout count stopped with a segmentation fault on this design. On full-2's routed database, before the driver limits for all nets and the placement estimates were added, the ECO routed 2,531 nets again with no violation and gave setup -0.774 ns (TNS -70.8 ns), hold +0.044 ns, the register tree 25 ps after the core tree at the slow corner (213 ps before), and 5 slew, 1 capacitance and 1 fanout violation, against 11, 1 and 24 after the earlier ECO (scratch trials on 4 threads, not flow runs). On full-3's routed database the ECO did not finish: its router kept one net short against the top edge of a W macro on Metal4 through 64 iterations and a further attempt from a new global route (flow run ``full-3``, ECO). ``make ECO=0`` then fills and streams the routed database without it.

The clock report judges 150 ps at the typical corner on every pin of the clock network, not only at register and macro clock pins. On full-9's final database five pins read over it, none a register or macro clock pin: four on ``core_clk_tap_5``'s net, a sg13g2_buf_8 that drives 0.231 pF (0.212 pF of it wire) out to ``u_coef_store``'s unit gate 528 um away (166 ps at a delay cell's input), and the clock pins of two chan_prep output gates 835 and 876 um west of the sg13g2_buf_16 of their group net (156 ps). full-8b had the same five. The slow corner is no stand-in for the typical one on routed wires: on the same database the pins over the limit read 0.74 to 0.88 of their slow-corner slew at the typical corner, so 150 ps typical stands for anywhere from 170 to 200 ps slow, since a wire-bound slew scales less with the corner than a cell-bound one. Each round of the ECO therefore lists, in a session of its own at the typical corner on its source stage's extraction (flow/eco_clock_slew.tcl), each clock net whose other pins read over 130 ps, 20 ps inside the limit for the wires that the ECO routes again, and edits them ahead of its repairs, so that no clock edit of the ECO follows a round's repairs. Release 1.2 surveyed in the first round only, and on a second routing of its commit the later rounds' reroutes left a pin at 149 ps on the final database. A driver smaller than sg13g2_buf_16 becomes sg13g2_buf_16; ``core_clk_tap_5``'s net then read 129 ps at the delay cell on full-9's final wires. A sg13g2_buf_16 gets a second sg13g2_buf_16 halfway to its far loads (those more than half the farthest load's distance away), which then drives them. Any other driver, a clock gate, a delay cell or a port, is reported and left, and so is a net that a buffer of an earlier round drives or loads, because each further stage sits above loads that the round's repairs see only on estimates. After clock edits the functional constraints are read again, and the port registers are trimmed in every round (the trim tries no swap while every port register is within its target). On full-9's routed database the list held three nets: ``core_clk_tap_5``'s and the chan_prep gate drive's buffers became sg13g2_buf_16, and the output-gate group net got a buffer 430 um out for its two far gates. After each round the same session counts the network's pins over 140 ps on the round's extraction and gives the worst pin (``clock_pins_over_typ``, ``clock_worst_typ_ns`` and ``clock_nets_open_typ``, the nets under a buffer over 140 ps, in the ECO's record). The clock report judges 150 ps. Only ``core_clk_tap_5`` of the three is always on.

The SRAMs obstruct Metal1 to Metal4 only, and they bring VDD!, VSS! and VDDARRAY! up on Metal4 as stripes over their full height, with obstructions between the stripes. The router blocks its grid inside an obstruction, but a supply pin is another net's shape to it, which only costs. A macro is 118.78 um tall, so with its lower edge on the row grid its upper edge lies 0.08 um below a Metal5 track (table B's W row ends at 1328.38 um, and the track is at 1328.46 um). A Metal5 wire on that track is legal, but the Metal4 pad of a via there reaches 0.145 um down, 0.065 um into the stripes. In full-3's ECO the net ``_085738_`` ran its last 115 um east along that track, because the tracks north of it were full, and the router only moved its via from stripe to stripe. The net's guide never crossed the macro, and no cell stood in a keep-out. With that track closed, another net of the same channel put its via on the next track down, inside the macro on a VSS! stripe (flow run ``full-3-eco``). We therefore obstruct each supply stripe on Metal4, over its width and Metal4 spacing on either side, and close each Metal5 track that lies outside a north or south edge by less than the pad's reach plus Metal4 spacing (0.355 um) with an obstruction as wide as a wire, over the macro's width and 0.355 um beyond. That is one track at each of the twelve edges. The power-grid stage makes these obstructions (flow/macro_metal.tcl), and the ECO makes them on a database built before. No wire of full-3's routed database touches them. With a Metal4 obstruction over each whole SRAM and the edge tracks closed, the ECO's router cleared full-3's routed database at its eleventh iteration, where it had kept 2 violations through 64 before; that run was stopped in its first antenna round, before extraction and its timing report. The whole-macro obstruction was then narrowed to the stripes, which leaves open what the macro itself leaves open (it made no difference to global routing in flow run ``full-4``). The narrower form has not been through detailed routing yet.

Verification
------------

Sign-off draws mutants of the RTL, and the testbench has to catch them. In the function sign-off at 97fe5b6 (CI) two mutants survived, each with a reason that no port can show it: an acknowledge in ``table_ctrl`` that falls one cycle later but still inside the register reset, and a clock gate in ``chan_prep`` that only reloads a bank with the value that it already holds. An earlier survivor in the LLR unit, a valid bit left without reset, is now caught by a scan-mode reset with the clocks stopped, which was added to the ``core_reset`` run.

No test can catch mutant 25 of sign-off 1.6d's draw. It holds bit 2 of ``magnitude`` at 1 in the threshold comparison of lane 0's ``u_pair_children`` (rtl/kbest_children.sv, line 64). Yosys unrolls the loop into one comparison per threshold, and the mutant sits in the one against ``threshold[8]``, which is r22 shifted left by three. Its three low bits are always zero, so that comparison never depends on bits 2 to 0 of the magnitude. The ``extreme`` case already places centres a few sixteenths below each multiple of r22 for the other comparisons. At b5a8f15, whose RTL and testbench full-10 also used, sign-off proved mutant 25 equivalent and caught 30 of 30 mutants over all modules and 18 of 20 in control logic (``signoff run --only lock,design,bench,coverage,mutants``). Other runs on the same RTL reported it as a survivor when the proof stopped without a verdict (the function sign-off in CI at ae76333, and the sign-off of full-5's trial database), so it may show again.

Cholesky solver and coefficient output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver (orx_cholesky) solves A c = y for the twelve DPD coefficients, where A is the Hermitian Gram matrix and y the cross vector that the fit leaves in the Gram macro. It factors A in place as G^H G (Cholesky, with the vector carried along as a thirteenth column), substitutes back, rotates the three cross-band coefficients by -2 theta_o and sends the twelve results as beats to the output register slice (orx_coef_out), which drives the coef_* ports. The model in model/kagera/solver.py defines every result bit, and the RTL matches it bit for bit.

All arithmetic goes through one pipelined 32 x 32 multiplier and two 80-bit accumulators, one for I and one for Q. A sequencer walks the loop nest and reads its operands from the macro over the solver port. The reciprocal square root of each pivot comes from a bit-serial unit (orx_reciprocal_root), and the sine and cosine for the rotation from a CORDIC unit (orx_cordic) that runs at the start of the solve.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - solve_start
     - in
     - 1
     - Starts a solve when the solver is idle. Ignored while a solve is running.
   * - diag_load, theta_o
     - in
     - 31, 16
     - Sampled at solve_start. theta_o is a phase word, 2^16 being one turn.
   * - abort
     - in
     - 1
     - Synchronous. Stops the solve and clears the pipeline and the output slice.
   * - solve_ce, solve_we, solve_addr, solve_wdata
     - out
     - 1, 1, 7, 64
     - Gram macro request, driven from flops.
   * - solve_rdata
     - in
     - 64
     - Read data, valid in the cycle after solve_ce.
   * - coef_data, coef_valid, coef_last
     - out
     - 64, 1, 1
     - Beat stream into orx_coef_out. I is in bits 63:32 and Q in bits 31:0.
   * - coef_ready
     - in
     - 1
     - in_ready of orx_coef_out.
   * - solve_done, solve_fail
     - out
     - 1, 1
     - One-cycle pulses. solve_done ends every solve that is not aborted, and solve_fail is asserted with it after a failed pivot.

orx_coef_out holds two entries. Its in_ready is a flop, and the spare entry loads every beat offered while it is empty (it is read only while its valid flag is set), so the block's coef_ready input reaches only the output register and the spare entry's valid flag. coef_data, coef_valid and coef_last on the block ports are flops, and a beat transfers at a rising edge where coef_valid and coef_ready are both high. Its last_accepted output pulses in the cycle after the beat with coef_last transfers, also when a reset or abort clears the output at the edge of the transfer.

Number formats
^^^^^^^^^^^^^^

Notation follows the specification: asr is an arithmetic shift right (floor), sat(x, 32) clamps to a signed 32-bit word, and L(x) is the bit length of x (0 for x <= 0).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Gram entries, cross vector
     - s32 I and Q, scale arbitrary
   * - Scale exponent s_j
     - integer, -1 to 9, s_12 = 0 for the vector column
   * - Factor entries G_jk
     - s32 I and Q, 30 fractional bits after scaling
   * - Reciprocal root R_j
     - unsigned, 2^30 < R_j <= 2^31 - 1
   * - Pivot exponent p_j
     - integer, 0 to 29
   * - Coefficients c_k
     - s32 I and Q, 24 fractional bits (0x0100_0000 = 1.0)
   * - Sine, cosine
     - s32, 30 fractional bits

Every product, sum and rounding below happens in one job of the multiply-accumulate pipeline. A job with normalise shift n starts both accumulators at 2^(n-1) (at 0 when n = 0), adds or subtracts terms a b 2^h modulo 2^80, where a and b are s32 and h is 0 to 28, and returns sat(asr(ACC, n), 32) for I and for Q. Because the start value is half an output step, the result is rounded to nearest with ties upward.

Algorithm
^^^^^^^^^

Word (j, k) below is Gram word 12j - j(j-1)/2 + k - j for k <= 11 and word 78 + j for k = 12.

1. **Load.** For j = 0 to 11, the diagonal word is read and d_j = min(I + diag_load, 2^31 - 1) is written back as {d_j, 0}. The Q part of a diagonal word is ignored. The scale exponent is s_j = min(9, asr(30 - L(d_j), 1)), which brings d_j 2^(2 s_j) into [2^28, 2^30) unless d_j is below 2^12.
2. **Pivot of row j.** One job with n = 0 forms D = d_j 2^(2 s_j + 30) - sum over m < j of (G_mj,I^2 + G_mj,Q^2). If D <= 0 the solve stops (see below). Otherwise p_j = asr(60 - L(D), 1) and the reciprocal root unit starts.
3. **Unscaled row.** For k = j + 1 to 12, one job with n = 30 - p_j adds a_jk 2^(s_j + s_k + 30) (I and Q) and subtracts conj(G_mj) G_mk for m < j. Its result X_jk replaces word (j, k).
4. **Root.** Word (j, j) receives {R_j, p_j}, R_j in bits 62:32 and p_j in bits 4:0.
5. **Scaled row.** For k = j + 1 to 12, one job with n = 30 forms X_jk,I R_j and X_jk,Q R_j. The result G_jk replaces word (j, k). Column 12 of the factor is the forward solution z.
6. **Back substitution.** For j = 11 down to 0, one job with n = 39 - p_j - s_j adds z_j 2^33 and subtracts G_jk c_k 2^(9 - s_k) for k > j, each a complex product (not conjugated) of word (j, k) and word 78 + k. A second job with n = 30 multiplies the result by R_j and gives c_j, which replaces word 78 + j.
7. **Rotation.** For k = 9, 10 and 11, one job with n = 30 forms (c_I cos - c_Q sin, c_I sin + c_Q cos), which replaces word 78 + k. The other nine coefficients are not rotated.
8. **Output.** Words 78 to 89 are read in order and sent as beats 0 to 11.

The scaling makes every stored factor entry a fraction of full scale whatever the scale of the Gram matrix, and the accumulators keep the full product until the single rounding of each job. The pivot exponent p_j restores the bits that a small pivot would otherwise lose before the multiplication by R_j.

Reciprocal root
^^^^^^^^^^^^^^^

With D and p_j from step 2, the unit forms N = D 2^(2 p_j + 2), which lies in [2^60, 2^62), and returns

  R_j = min(floor(2^61 / isqrt(N)), 2^31 - 1)

where isqrt is the integer square root rounded down. It shifts D left two bits per cycle p_j times, takes 31 cycles of non-restoring square root and 32 cycles of non-restoring division, which give the same bits as the restoring forms. The 2^31 - 1 clamp applies only when isqrt(N) = 2^30. The unit runs while step 3 streams, so only the short last rows wait for it.

Rotation source
^^^^^^^^^^^^^^^

The phase is phi = (-2 theta_o) mod 2^16. Its quadrant is q = ((phi + 0x2000) mod 2^16) >> 14, and the residual r = phi - q 2^14, taken as a signed 16-bit value, lies in [-0x2000, 0x2000). With G = 0x26DD_3B6A (the gain of 30 steps times 2^30), CORDIC starts from (x, y) = (G, 0), (0, G), (-G, 0) or (0, -G) for q = 0 to 3, and from angle r 2^16 in units of 2^-32 turn. Step i = 0 to 29 with sigma = +1 when the angle is 0 or more and -1 otherwise sets

- x' = x - sigma asr(y, i)
- y' = y + sigma asr(x, i)
- angle' = angle - sigma round(2^32 atan(2^-i) / (2 pi))

and the final (x, y) is (cos, sin). Both are within 1.4e-8 (about 2^-26) of the exact values for the 16-bit phase. Step i takes i + 2 cycles, because the shifted copies of x and y are formed one bit per cycle, so the unit finishes about 500 cycles after solve_start, long before the rotation needs it.

Failure, workspace and abort
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pivot D <= 0 in step 2 is the only failure. The solver then pulses solve_done and solve_fail together two cycles after the pivot is formed and sends no beat. A diagonal entry that is 0 or negative after loading always fails, at its own row or earlier. Because rows above the failing one have already been replaced, a failed solve leaves words 0 to 89 partly factored.

Words 90 to 127 are neither read nor written. After a solve, words 0 to 89 hold the factor, the roots and the coefficients instead of the Gram matrix, so a fit must rewrite them before the next solve.

abort clears the sequencer, the pipeline, both helper units and orx_coef_out at the next rising edge, so coef_valid is low after that edge and no coef_last follows. A beat that orx_coef_out offers in the cycle where abort is high still transfers if coef_ready is high. An aborted solve pulses neither solve_done nor solve_fail and may leave words 0 to 89 partly replaced.

Timing
^^^^^^

The solve takes the same number of cycles for every matrix, apart from the p_j normalising shifts, which can add up to 29 cycles to each wait for the reciprocal root. From the edge that samples solve_start to the edge that transfers the last beat from the block, with coef_ready held high, the testbench measures at most 3,111 cycles, against the budget of 4,000. Beats leave at most one per four cycles. solve_done pulses in the cycle after orx_coef_out takes the twelfth beat, which can be up to two beats before that beat leaves the block under back-pressure. A failed solve ends at the failing row, 77 cycles after solve_start for row 0 and 946 cycles for row 5.

Implementation
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Cells (trial synthesis)
   * - orx_multiplier
     - 32 x 32 signed product in three stages: radix-4 Booth rows and four carry-save levels, two more carry-save levels, the final prefix adder
     - 4,832
   * - orx_reciprocal_root
     - bit-serial square root and division
     - 1,437
   * - orx_cordic
     - 30-step CORDIC with shift registers instead of barrel shifters
     - 2,406
   * - orx_cholesky (own logic)
     - sequencer, operand registers, product shift, accumulators, normalise and pivot stages
     - about 10,750
   * - orx_accumulator
     - one 80-bit accumulator in three pipelined segments, one each for I and Q
     - counted with orx_cholesky
   * - orx_prefix_adder, orx_carry_save
     - Kogge-Stone adder and 3:2 carry-save row, used inside the modules above
     -
   * - orx_coef_out
     - two-entry output slice, instantiated beside the solver at the top level
     - 651

The counts come from Yosys with the ASAP7 LVT SS library and the flow's ABC speed script at 1,000 ps, flattened, before buffering. The solver has 19,814 cells, of which 2,639 are flops, well above the plan's 5,000 for solver and Gram store, and the output slice is twice its planned 300. Each accumulator (orx_accumulator) adds bits 26:0, 53:27 and 79:54 in three successive cycles with registered carries, so no carry chain is longer than 27 bits, and every wide add is a prefix adder.

A trial placement of the solver alone (50% utilization, ideal clock, 30 ps uncertainty, LVT at SS) gives a worst reg-to-reg slack of -121 ps after repair_design and +0.6 ps after repair_timing, which resizes and buffers a few dozen cells. The worst endpoints are the middle segments of the accumulators, whose adds ABC maps deeper than the prefix structure that is written. The 27-bit segments leave room for a fourth segment if the full-chip placement needs it.

Verification
^^^^^^^^^^^^

tests/unit/solver/run.py builds the testbench with Verilator, simulates every case in one run and compares each beat with the model. The testbench holds a behavioural 128 x 64 macro whose read data is random outside the cycle after a read, fills words 90 to 127 with random data, and checks that coef_valid and coef_data hold until a beat transfers.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - Identity, at full and at small scale
     - exact coefficients, scaling of small diagonals
   * - Gram matrices from random terms and from a third-order two-band amplifier, as the fit writes them
     - every beat against the model
   * - theta_o of 0, 45 and 90 degrees and random phases
     - rotation of beats 9 to 11
   * - No band overlap (three zero columns), with and without diagonal loading
     - solve_fail without loading, a solution with it
   * - A negative diagonal in row 0 and in row 5
     - solve_fail and no beat
   * - Rank 9 with loading, loading that saturates the diagonal
     - every beat
   * - coef_ready random, and held low for 300 cycles
     - beats held stable, order and coef_last
   * - abort after beat 1 and after beat 5, then a repeated solve
     - coef_valid low after the abort edge, no coef_last, a whole burst afterwards

tests/unit/solver/accuracy.py compares the model with numpy.linalg.solve on the same integer system (in double precision, rotated by the exact angle). The error is largest among the coefficients, in units of 2^-24, and relative over the whole vector. The scaled condition number is that of A after the diagonal scaling that the solver applies.

.. list-table::
   :header-rows: 1

   * - System (8 trials each)
     - cond(A)
     - Scaled
     - Largest error
     - Relative error
   * - Random terms, column scales within 10^0.3
     - 3.5e0
     - 1.2
     - 1.6 LSB
     - 7.7e-8
   * - Random terms, column scales over 10^3
     - 7.8e4
     - 1.3
     - 14.6 LSB
     - 4.3e-7
   * - Amplifier, white drive
     - 4.9e3
     - 16
     - 3.4 LSB
     - 2.4e-7
   * - Amplifier, drive low-pass filtered over 7 samples
     - 4.4e4
     - 175
     - 8.6 LSB
     - 6.0e-7
   * - Amplifier, drive low-pass filtered over 65 samples
     - 4.9e5
     - 1.8e3
     - 54.7 LSB
     - 3.6e-6
   * - Amplifier without overlap, diag_load 4000
     - 3.9e5
     - 11
     - 1.6 LSB
     - 1.5e-7
   * - Rank 9, diag_load 2^12
     - 2.8e5
     - 1.2
     - 3.5 LSB
     - 1.4e-7

The error grows with the scaled condition number, not with the spread of the Gram diagonal, which the scaling removes. Coefficients of 128 or more saturate and are left out of the comparison.

The table holds for loaded diagonal entries d_j from 2^12 to 2^31 - 1, the largest of them near full scale, and for coefficients with abs(c_j) sqrt(d_j) < 2^16, c_j in units of 1.0 (a coefficient of 123 needs d_j below 2.8e5). Beyond that bound the forward solution z, about abs(c_j) sqrt(d_j) / 2^15 for a single term, saturates at 2, the limit of its format, and the other coefficients lose accuracy because back substitution starts from z. Correlated terms add up in z, which stays in range while c^H A c < 2^32 with A the loaded Gram matrix. Diagonal entries below 2^12 saturate nothing, but the error grows as they shrink, because z keeps a fixed step of 2^-30.

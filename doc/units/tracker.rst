Phase tracker and basis generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a fit pass the phase tracker (orx_phase_tracker) rotates the target band's reference x_b onto the phase of the observation, and the basis generator (orx_basis) forms the twelve terms from the rotated reference and the other band's reference x_o. Both are fixed-latency pipelines that take one sample per cycle. The reference models are model/kagera/tracker.py and model/kagera/basis.py, and the RTL matches them bit for bit. In the formulas below asr is an arithmetic shift right (floor) and sat(x, N) clamps x to N-bit two's complement.

Phase tracker
^^^^^^^^^^^^^

The tracker is a second-order loop. A phase accumulator drives a quarter-wave sine and cosine table, the rotator turns x_b by the table phase, a detector compares the rotated reference with the observation, and a proportional and an integral path feed the error back into the accumulator.

Phase word and table
''''''''''''''''''''

The loop state is a 20-bit phase accumulator A, which wraps. Its top 16 bits are the phase word phi (2^16 is one turn) and its low 4 bits are fraction. The rotator uses 1,024 phases per turn, with the table index

- p = ((A + 512) >> 10) mod 1024, which is phi rounded to the nearest 1/1024 turn.

The table holds one quarter of a turn, 256 entries for r = 0 to 255:

- COSQ[r] = round(2047 cos(2 pi r / 1024))
- SINQ[r] = round(2047 sin(2 pi r / 1024))

Both are unsigned 11-bit values, computed once with Python round() (no entry lies within 0.0002 of a tie). orx_phase_table holds the first octant, entries 0 to 128, and reads entry 256 - r with cosine and sine exchanged for r above 128. An amplitude of 2047 keeps the table error near 2^-12, below the phase step of 1/1024 turn (0.35 degrees), which dominates.

Rotator
'''''''

With q = p >> 8 and r = p mod 256, the sample is first turned by q quarter turns, exactly:

.. list-table::
   :header-rows: 1

   * - q
     - (aI, aQ)
   * - 0
     - (xI, xQ)
   * - 1
     - (-xQ, xI)
   * - 2
     - (-xI, -xQ)
   * - 3
     - (xQ, -xI)

The turned sample is 17 bits, since -(-32768) must be kept. The rotated reference is then

- RI = aI COSQ[r] - aQ SINQ[r]
- RQ = aI SINQ[r] + aQ COSQ[r]
- xr = (sat(asr(RI + 1024, 11), 16), sat(asr(RQ + 1024, 11), 16))

that is, rounded to nearest with ties upward. The sums fit in 28 bits. A full-scale sample turned by about 45 degrees saturates.

Detector and loop filter
''''''''''''''''''''''''

The error of sample j is taken on operands cut to 10 bits:

- e[j] = asr(obsQ, 6) asr(xrI, 6) - asr(obsI, 6) asr(xrQ, 6)

which is Im(obs conj(xr)) scaled by 2^-12, a 21-bit value. When TRACK_ENABLE is 0, e[j] = 0 for every sample. From the error the loop forms

- the proportional term P[j] = (asr(e[j], KP_SHIFT) << 3) mod 2^20
- the integrator S[j] = S[j-1] + e[j], 35 bits and wrapping, with S[-1] = 0
- the integral term I[j] = asr(S[j], KI_SHIFT) mod 2^20

The integrator sums the full error and is shifted on the way out. Shifting each error before the sum would add a floor bias of half a step per sample, which the loop would cancel with a standing phase error of 2^(KI_SHIFT-1) error units (about 0.45 degrees at a quarter of full scale, and several degrees at lower levels).

Loop recursion
''''''''''''''

At the first sample of every pass A[0] = theta0 << 4 and the integrator restarts from 0. For j >= 1

- A[j] = (A[j-1] + P[j-9] + I[j-9]) mod 2^20, with P and I taken as 0 before the first sample.

The error of sample j therefore first changes the phase applied to sample j + 9, and samples 0 to 8 are rotated by theta0. With TRACK_ENABLE = 0 every sample of the pass is rotated by theta0, rounded to the table as above. Errors of an earlier pass that are still in the pipeline when a first sample arrives are discarded.

Loop gain
'''''''''

With rms magnitudes abs(obs) and abs(x_b), the detector gives abs(obs) abs(x_b) / 2^12 per radian of phase error, so the loop gains per sample are

- Kp = 2 pi abs(obs) abs(x_b) / 2^(29 + KP_SHIFT)
- Ki = 2 pi abs(obs) abs(x_b) / 2^(32 + KI_SHIFT)

At the defaults (KP_SHIFT 4, KI_SHIFT 8) and both signals at a quarter of full scale (rms magnitude 8,192), Kp is 0.049 and Ki is 3.8e-4, a damping factor of about 1.25 and a phase margin of about 55 degrees with the nine-sample delay. The loop stays stable up to about twice that product. For signals twice as large in both inputs, KP_SHIFT and KI_SHIFT should each be raised by 2.

The defaults let the loop follow a carrier whose phase drifts during the pass. The loop also follows the phase pattern that PA memory and the other band's leakage put on the observation, which raises the fit residual. KP_SHIFT 6 with KI_SHIFT 12 suits a steady carrier better. In top-level simulations of two-band scenes with PA memory, cross-band products and a steady carrier phase, the defaults left the fit residual up to 8 dB above that with TRACK_ENABLE = 0 (-24.4 against -32.6 dB), and KP_SHIFT 6 with KI_SHIFT 12 came within 1 to 5 dB of it. With a carrier offset of 1e-5 cycles per sample, both settings gave a lower residual than TRACK_ENABLE = 0.

Pipeline
''''''''

Each multiply is formed in carry-save form from radix-4 Booth rows in one stage, and the carries are resolved in the next. In the rotator and the detector both products of a sum share one carry-save tree. Counting the cycle in which sample j sits in the input register as cycle 0, the stages are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Work
   * - 0
     - input, phase accumulator
     - stream registered, A[j] held in the accumulator
   * - 1
     - turned sample, table outputs
     - quarter turn, table lookup
   * - 2
     - carry-save RI, RQ
     - rotator products
   * - 3
     - RI, RQ
     - carry resolution
   * - 4
     - xr
     - rounding and saturation, tracker outputs
   * - 5
     - carry-save error
     - detector products
   * - 6
     - e
     - carry resolution, TRACK_ENABLE
   * - 7
     - P, S
     - proportional shift, integrator
   * - 8
     - P + I
     - integral shift and sum
   * - 9
     - phase accumulator
     - A[j + 9]

The loop closes in nine cycles, from the reference entering the rotator to the phase applied to sample j + 9, inside the requirement of ten. trk_valid follows obs_valid by 5 cycles, and trk_xo and trk_obs are delayed to match. A first sample (obs_valid and obs_first) loads theta0 into the accumulator in the cycle it is registered, so theta0 must be stable in that cycle, and KP_SHIFT, KI_SHIFT and TRACK_ENABLE must be stable from then until the last sample of the pass has left the tracker.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - obs_valid, obs_first, obs_last
     - in
     - 1 each
     - sample valid, first and last sample of the pass
   * - obs
     - in
     - 32
     - observation of band b, I in 31:16, Q in 15:0
   * - obs_ref_t, obs_ref_o
     - in
     - 32 each
     - references x_b and x_o of the same sample
   * - theta0
     - in
     - 16
     - initial phase word, the band's peak phase
   * - kp_shift, ki_shift
     - in
     - 4 each
     - KP_SHIFT, KI_SHIFT
   * - track_enable
     - in
     - 1
     - TRACK_ENABLE
   * - trk_valid, trk_first, trk_last
     - out
     - 1 each
     - stream flags, 5 cycles after the input
   * - trk_xr, trk_xo, trk_obs
     - out
     - 32 each
     - rotated x_b, x_o and the observation

Basis generator
^^^^^^^^^^^^^^^

For every sample the generator forms four term groups from xb = trk_xr and xo = trk_xo, all 16-bit complex:

- mag2(z) = asr(zI^2 + zQ^2, 16), from 0 to 32,768
- t_lin = xb
- t_b3 = sat(asr(xb mag2(xb), 15), 16) for I and Q
- t_bo = sat(asr(xb mag2(xo), 15), 16) for I and Q
- sq(xo) = (sat(asr(xoI^2 - xoQ^2, 15), 16), sat(asr(2 xoI xoQ, 15), 16))
- t_oob = (sat(asr(sqI xbI + sqQ xbQ, 15), 16), sat(asr(sqQ xbI - sqI xbQ, 15), 16)), that is sq(xo) conj(xb) with each part shifted once after the sum

The saturation of t_b3 and t_bo never acts, because a component times a magnitude of at most 32,768 stays within -2^30 and 2^30 - 2^15, so the RTL takes the shifted product directly. The saturation of sq and of t_oob does act, for example for xo = (-32768, 0).

Term 3g + d of sample j is group g (t_lin, t_b3, t_bo, t_oob in that order) of sample j - d, for d = 0, 1, 2, and is 0 when j - d is before the first sample of the pass. The delay registers advance only on valid samples and are cleared when the first sample of a pass enters them. Term k is sent on bas_terms bits 32k + 31 to 32k, I in the upper half.

Every product has its own carry-save tree, and a sum of two products is compressed from four operands to two in a stage of its own before the carries are resolved.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - stream registered
   * - 1
     - carry-save squares xbI^2, xbQ^2, xoI^2, xoQ^2 and xoI xoQ
   * - 2
     - squares combined to carry-save mag2(xb), mag2(xo) and xoI^2 - xoQ^2, xoI xoQ resolved
   * - 3
     - mag2(xb), mag2(xo) and the unsaturated sq(xo) resolved
   * - 4
     - sq(xo) saturated
   * - 5
     - carry-save products of sq(xo) with xb
   * - 6
     - products combined to carry-save t_oob, and the carry out of its 15 dropped low bits
   * - 7
     - t_oob resolved, carry-save products of xb with both magnitudes
   * - 8
     - t_b3 and t_bo resolved, t_oob saturated, all groups registered

bas_valid follows trk_valid by 9 cycles, and bas_obs carries the observation of the same sample.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - trk_valid, trk_first, trk_last, trk_xr, trk_xo, trk_obs
     - in
     - 1, 1, 1, 32, 32, 32
     - tracker stream
   * - bas_valid, bas_first, bas_last
     - out
     - 1 each
     - stream flags, 9 cycles after the input
   * - bas_terms
     - out
     - 384
     - twelve terms, term k in bits 32k + 31 to 32k
   * - bas_obs
     - out
     - 32
     - observation of the same sample

Unit test
^^^^^^^^^

``tests/unit/tracker/run.py`` builds the testbenches with Verilator, drives streams generated by the models and compares every output sample with the models. It covers the multiplier on random and extreme operands, the whole table, random passes with random settings back to back and with gaps, full-scale samples that saturate the rotator and t_oob, constant and drifting phase offsets, a frozen loop and an impulse that measures the loop latency. For the tracking cases it reports the phase error of the RTL output after the loop has settled.

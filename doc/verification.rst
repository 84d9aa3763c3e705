Verification
============

The bank is verified against a bit-exact reference model (model/) and a
self-checking top-level testbench (tb/). The model is written from the plan
and the interface specification; the testbench is written from the same
documents by another author. Both generate the link stimulus from the test
signal defined below, so a test case is a short list of settings and
preambles, and the model supplies the expected report words.

Test signal
-----------

The test signal is defined in integers, so that the testbench and the model
produce the same link samples bit for bit.

A case starts with a number of idle link cycles, then sends samples in every
fourth link cycle (link cycles 4u + 3 after the start, u = 0, 1, ..). Sample
u = 0 carries the first frame mark (tag 2), and every sample u that is a
multiple of 153,600 carries a frame mark. Packet words are sent in link
cycles that carry no sample, at the link cycles that the case gives.

Input sample u is

    x[u] = sat16( N[u] + sum over active preambles of p(u) )     (each component)

A preamble is given by its carrier frequency word F_c, candidate subcarrier
set (offset, N_sc), candidate c, cell identity, format, repetitions R, the
input sample u_0 at which its first symbol group starts (before delay), its
delay tau in input samples, and its amplitude A. Its group g starts at
u_g = u_0 + 64 (g L + 9600 floor(g / 256)). For a sample u with
v = u - tau - u_g in [0, 64 L), the preamble contributes

    phase = ( (v - 64 C) * F ) mod 2^32
    F     = ( F_c + (s_c(g) - 24) * 2^20 ) mod 2^32
    p(u)  = ( A * tw(phase >> 24) ) >>> 15

where s_c(g) is the candidate's subcarrier in group g (plan, Hop pattern), C
the cyclic prefix and L the group length in decimated samples, and tw the
shared twiddle table. F_c = channel x 2^27 + w x 2^12 (mod 2^32) places a
carrier at channel ch with NCO word w; a tone of subcarrier s then lies
exactly on bin (s - 24) mod 64 after the carrier shifter.

The noise N[u] comes from a 32-bit xorshift generator with the case's seed
(nonzero), advanced once for the I component and once for the Q component of
every sample, in that order:

    x ^= x << 13;  x ^= x >> 17;  x ^= x << 5     (unsigned 32-bit)
    N  = ((x >> 16) & (2^b - 1)) - 2^(b - 1)

with b the case's noise width in bits (b = 0 gives no noise and leaves the
generator unused).

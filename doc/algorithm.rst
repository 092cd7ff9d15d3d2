Decoding algorithm
==================

This chapter defines every number that the block computes, so that the
reference model (``model/``) and the RTL give the same bits. Standards are
cited as 3GPP TS 36.211 (physical channels and modulation), TS 36.212
(multiplexing and channel coding) and TS 36.213 (physical layer procedures),
Release 11 or later. Only normal cyclic prefix and normal subframes are
supported, so a PRB pair has 14 symbols of 12 subcarriers.

Tone stream and tone banks
--------------------------

A stream carries the PRB pairs that the carrier's configuration lists, in
the listed order (stream pair 0 first). Each pair is sent symbol by symbol
(symbol 0 to 13) and, within a symbol, subcarrier by subcarrier (0 to 11),
three subcarriers a beat, so a pair is 56 beats and beat ``b`` of a pair
holds symbol ``b div 4`` and subcarriers ``3*(b mod 4)`` to
``3*(b mod 4)+2``. Every resource element of the pair is sent, pilots,
reference signals and symbols before the EPDCCH start included.

Tone ``t`` of a beat (0 to 2, in subcarrier order) and receive antenna
``a`` (0 or 1) lie in ``tone_data`` as follows, each value a 10-bit two's
complement number:

================  ==============================
field             bits
================  ==============================
I                 ``40*t + 20*a + 9 .. 40*t + 20*a``
Q                 ``40*t + 20*a + 19 .. 40*t + 20*a + 10``
================  ==============================

Stream pair ``p`` is written to tone bank ``p mod 4`` at word
``(p div 4)*56 + b``, bits 119 to 0 of the word holding ``tone_data`` as
received and bits 127 to 120 zero.

Channel estimation
------------------

The demodulation reference signal of ports 107 to 110 (TS 36.211, clause
6.10.3A) occupies symbols 5, 6, 12 and 13, numbered ``l'`` = 0 to 3. Ports
107 and 108 use subcarriers 1, 6 and 11 and ports 109 and 110 use
subcarriers 0, 5 and 10, numbered ``m'`` = 0 to 2.

The reference sequence of a set is the Gold sequence ``c(n)`` of TS 36.211,
clause 7.2 (``Nc`` = 1600), started with

``c_init = (subframe + 1) * (2 * dmrs_id + 1) * 2^16 + 2``

where ``dmrs_id`` is the set's DMRS scrambling identity and ``subframe`` is
``tone_subframe``. The pilot of symbol ``l'`` and subcarrier index ``m'`` in
a pair with PRB number ``n_prb`` uses index ``i = 330*l' + 3*n_prb + m'``
and the two bits ``s0 = c(2i)`` and ``s1 = c(2i+1)``. Note that ``i``
moves by 330 (660 sequence bits) from one pilot symbol to the next.

For each antenna the received pilot ``y = yI + j*yQ`` is multiplied by the
conjugate pilot scaled by the square root of two:

``z = (g0*yI + g1*yQ) + j*(g0*yQ - g1*yI)`` with ``g0 = 1 - 2*s0`` and
``g1 = 1 - 2*s1``.

The orthogonal cover of port 107 and 109 is (+1, +1, +1, +1) and that of
port 108 and 110 is (+1, -1, +1, -1), indexed by ``l'``. Where
``(m' + n_prb)`` is odd the cover is read in reverse order
(``w(3 - l')``), which for ports 108 and 110 negates it. The estimate of
port ``P`` and antenna ``a`` is

``S = sum over l' = 0..3 and m' = 0..2 of w_P(l') * z(l', m')``

``h = round(S / 16)``, separately for the real and imaginary part,

where ``round`` rounds to nearest with ties away from zero. ``|S|`` is at
most 12 * 1024 so ``h`` fits 11 bits without saturation. Each estimate is
an 11-bit two's complement I and Q.

Estimate banks
~~~~~~~~~~~~~~

Bank 0 holds ports 107 and 108, bank 1 ports 109 and 110. The estimate of
stream pair ``p`` and port ``P`` is at word ``2*p + (P - 107) mod 2`` of its
bank. A word holds antenna 0 in bits 21 to 0 and antenna 1 in bits 43 to 22,
each with I in the low 11 bits and Q in the high 11 bits. Bits 45 and 44 are
zero.

Search space
------------

The carrier has up to two EPDCCH sets. The PRB pairs of set ``s`` are the
stream pairs whose configuration names set ``s``, numbered 0 to
``N_s - 1`` in stream order, which must be ascending PRB order
(TS 36.211, clause 6.8A.5). ``N_s`` is 2, 4 or 8 and the set holds
``N_ecce = 4 * N_s`` ECCEs.

For set ``s`` the search-space start is ``Y`` of TS 36.213, clause 9.1.4:
``Y(-1) = n_rnti`` (the configured C-RNTI), ``Y(k) = (A_s * Y(k-1)) mod
65537`` with ``A_0 = 39827`` and ``A_1 = 39829``, taken at ``k`` =
``tone_subframe``. Candidate ``m`` (0 to ``M_L - 1``) of aggregation level
``L`` holds ECCEs

``L * ((Y + floor(m * N_ecce / (L * M_L))) mod floor(N_ecce / L)) + i``,
``i`` = 0 to ``L - 1``.

The carrier indicator offset ``b`` is zero. ``M_L`` is the configured
number of candidates of the set at level ``L``.

The search visits set 0 and then set 1, within a set the levels 1, 2, 4,
8, 16 and 32 in that order, within a level the candidates in order of
``m``, and for each candidate the configured payload sizes in index
order. Each visit is one decode. A candidate any of whose PRB pairs is in
the carrier's ``SYNC_PAIRS`` mask is skipped in subframes 0 and 5.

ECCE, EREG and resource elements
--------------------------------

The 144 resource elements of a pair that are not on the ports 107 to 110
pilots (subcarriers 0, 1, 5, 6, 10 and 11 of symbols 5, 6, 12 and 13) are
numbered 0 to 143 subcarrier first, then symbol. Element number ``r``
belongs to EREG ``r mod 16``.

ECCE ``n`` of a set holds four EREGs (TS 36.211, clause 6.8A.5):

* localized: EREGs ``(n mod 4) + 4*j``, ``j`` = 0 to 3, of set pair
  ``floor(n / 4)``;
* distributed: EREG ``floor(n / N_s) + 4*j`` of set pair
  ``(n + j * max(1, N_s / 4)) mod N_s``, ``j`` = 0 to 3.

The candidate's symbols are mapped to the elements of its EREGs that are
not skipped, in increasing subcarrier (across the candidate's pairs, in
increasing PRB order, which is increasing set pair order) and then
increasing symbol. An element is skipped when it is

* in a symbol before the configured start symbol;
* a cell-specific reference signal, at the places given below;
* in a CSI-RS configuration of the NZP or ZP mask in a subframe where
  that mask is present (next section).

The CRS subcarriers are (TS 36.211, clause 6.10.1.2, ``v_shift`` =
``crs_shift``):

=========  ==================  ========================================
ports      symbols             subcarriers
=========  ==================  ========================================
1          0, 7                ``v_shift + 6q``
1          4, 11               ``(v_shift + 3) mod 6 + 6q``
2          0, 4, 7, 11         ``(v_shift mod 3) + 3q``
4          0, 4, 7, 11         ``(v_shift mod 3) + 3q``
4          1, 8                ``(v_shift mod 3) + 3q``
=========  ==================  ========================================

with ``q`` = 0 to 3 (0 to 1 for one port).

The antenna port of a localized candidate is ``107 + n'`` with
``n' = (n_low mod 4) + (n_rnti mod min(L, 4))``, ``n_low`` being the
candidate's first ECCE. In a distributed candidate element ``r`` uses
port 107 when ``floor(r / 16)`` is even and port 109 when it is odd.

CSI-RS
~~~~~~

A mask bit ``n`` (0 to 19) names the two elements of two-port CSI-RS
configuration ``n`` (TS 36.211, table 6.10.5.2-1, normal cyclic prefix):
subcarrier ``k'`` of symbols ``l0`` and ``l0 + 1``:

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
n     0     1     2     3     4     5     6     7     8     9
k'    9     11    9     7     9     8     10    8     6     8
l0    5     9     9     9     12    5     9     9     9     12
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
n     10    11    12    13    14    15    16    17    18    19
k'    3     2     5     4     3     2     1     0     3     2
l0    5     5     9     9     9     9     9     9     12    12
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Four- and eight-port configurations and zero-power configurations are
given to the block as the two-port configurations that they cover. A mask
is present in a subframe when
``(10 * tone_frame + tone_subframe - offset) mod period`` is zero, with
``period`` 5, 10, 20, 40 or 80 ms and ``tone_frame`` the system frame
number modulo 8, so every period divides the 80 ms that ``tone_frame`` and
``tone_subframe`` count.

Combining and soft bits
-----------------------

For each data element, with received tones ``y0``, ``y1`` and the
estimates ``h0``, ``h1`` of the element's pair and port:

``x = conj(h0) * y0 + conj(h1) * y1``, that is
``xI = h0I*y0I + h0Q*y0Q + h1I*y1I + h1Q*y1Q`` and
``xQ = h0I*y0Q - h0Q*y0I + h1I*y1Q - h1Q*y1I``.

The two soft bits of the element are ``q = sat15(round(x / 2^shift))`` of
``xI`` (even bit) and of ``xQ`` (odd bit), where ``shift`` is the
carrier's ``softbit_shift``, ``round`` rounds to nearest with ties away
from zero and ``sat15`` clamps to -15 .. +15. A positive soft bit means
that a zero was sent. Element ``i`` of the candidate gives soft bits
``2i`` and ``2i + 1``.

Descrambling
~~~~~~~~~~~~

Soft bit ``k`` is negated when ``c(k)`` is one, ``c`` being the Gold
sequence of TS 36.211, clause 7.2, started for every candidate with
``c_init = subframe * 2^9 + data_id`` of its set (TS 36.211, clause
6.8A.2).

Rate dematching
---------------

With ``K = A + 16`` bits (payload ``A`` and CRC), the rate matching of
TS 36.212, clause 5.1.4.2 uses ``R = ceil(K / 32)`` rows, ``N_D = 32*R - K``
dummy bits, the column permutation of table 5.1.4-2 and the circular buffer
``w`` of the three interleaved streams. The register file holds ``3K``
entries, one for each position of ``w`` that is not a dummy, in ``w``
order. Soft bits are added in increasing ``k``, soft bit ``k`` (``k`` = 0
to ``E - 1``) to entry ``k mod 3K``:

``entry = sat31(entry + q)``, ``sat31`` clamping to -31 .. +31,

and every entry starts at zero for each decode.

Code bit ``d(i, t)`` of stream ``i`` (0 to 2) and step ``t`` (0 to
``K - 1``) is at entry ``i*K + u(t)``. With ``y = N_D + t``, row
``y div 32``, column ``y mod 32`` and ``c`` the column's position after
permutation,

``u(t) = c*R + (y div 32) - #{c2 <= c : P(c2) < N_D}``,

where ``P`` is the permutation and the count removes the dummies that
precede it.

Viterbi decoding
----------------

The code is the tail-biting rate 1/3 code of TS 36.212, clause 5.1.3.1
(generators 133, 171 and 165 octal). The state before step ``t`` is
``s = sum over j = 1..6 of a(t-j) * 2^(6-j)``, so ``a(t-1)`` is bit 5.
The code bits of step ``t`` with input ``a`` are the parities of
``G_i & (a*64 + s)`` with ``G_0 = 0x5B``, ``G_1 = 0x79`` and ``G_2 = 0x75``,
and the next state is ``a*32 + floor(s / 2)``.

The branch metric of a branch with code bits ``b0 b1 b2`` is

``B = min(73, sum over i of |e_i| * [sign of e_i disagrees with b_i])``

where ``e_i`` is the register-file entry of code bit ``i``, a positive
entry agreeing with a zero and a negative one with a one, and a zero entry
agreeing with both.

Path metrics are 10-bit and wrap modulo 1024. All start at zero. A step
takes, for each next state ``n``, the two predecessors
``p_b = 2*(n mod 32) + b`` and

``m_b = PM(p_b) + B(p_b, n)`` (modulo 1024),

``decision(n) = 1`` when ``(m_0 - m_1) mod 1024`` read as a signed 10-bit
number is positive, else 0, and ``PM'(n) = m_decision``.

Because every branch metric is at most ``B = 73`` and every state is
reached from any state of six steps earlier, the path metrics of one step
spread over at most ``6B`` and the two values compared in one step differ
by at most ``7B = 511``, which is below 512, so the modulo comparison is
exact.

The decoder runs ``120 + K`` steps ``j`` = 0, 1, ..., each on trellis step
``t = (j - 64) mod K``: 64 steps of pre-roll, ``K`` decoded steps and 56
training steps. The decisions of steps 64 to ``119 + K`` are stored, step
``j`` at survivor word ``j - 64``, state ``n`` in bit ``n``.

The best end state is the state of least path metric after the last step,
compared modulo 1024 as above, the lowest state number winning a tie.
Traceback starts there at step ``119 + K`` and goes back to step 64: from
state ``n`` after step ``j`` the state before it is
``2*(n mod 32) + decision_j(n)`` and the bit of step ``j`` is
``floor(n / 32)``. The bits of steps 64 to ``63 + K`` are ``a(0)`` to
``a(K - 1)``.

CRC and RNTI
------------

The parity of the first ``A`` decoded bits is the CRC of TS 36.212, clause
5.1.1 with generator ``D^16 + D^12 + D^5 + 1``, register starting at zero,
``a(0)`` first, parity bit 0 being the coefficient of ``D^15``. The
received parity ``a(A) .. a(A+15)`` is compared with it XOR each enabled
RNTI, ``a(A)`` against the RNTI's most significant bit (TS 36.212, clause
5.3.3.2). These are the unmasked compares.

A UE configured for transmit antenna selection also receives DCI whose
CRC is scrambled with the antenna selection mask of its antenna port on
top of the RNTI (TS 36.212, clause 5.3.3.2). The mask of port 0 is all
zeros, so its grants match an unmasked compare. The mask of port 1 flips
``a(A+15)``, the bit compared with the RNTI's least significant bit, so a
port-1 grant matches the masked compare, which takes each enabled RNTI
XOR 0x0001 in place of the RNTI. Masked compares are made only for a
decode of payload size index 0 (``size0``, which software sets to the
size of formats 0 and 1A) whose stream was searched with ``ant_sel`` set
in the carrier's active table. Decodes of size indices 1 and 2, and every
decode of a carrier with ``ant_sel`` clear, have the unmasked compares
alone.

The compares are taken in this order: the unmasked compares of the
enabled RNTIs in index order, then the masked compares in index order.
The first that matches gives the hit and its RNTI index, so a decode gives
at most one hit. Setting ``ant_sel`` can add hits but never changes a hit
that the decode gives without it. An unmasked and a masked compare can
both match only when two enabled RNTIs differ in bit 0 alone (0x003C and
0x003D). A port-1 grant of the first then reads as a port-0 grant of the
second, and the hit record flags the case so that software can decide
from the DCI content.

Each decode carries its own ``ant_sel`` through the decoder with its tag,
payload size and RNTIs, so a commit or the next carrier's stream does not
change the compares of a decode already under way. A masked hit is
counted like any other hit, in HITS and in its stream's done record.
DECODES and the done record keep their meaning.

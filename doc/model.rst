Reference model
===============

The reference model computes, bit for bit, the records that the block posts
for a given sequence of register accesses and tone streams. It follows the
decoding algorithm and interface chapters step by step, with plain integer
arithmetic in Python 3 and no package outside the standard library. It also
contains a transmitter that produces the tone streams of the bench cases.

Organization
------------

The model is the package ``model/epdcch``:

===================  =====================================================
module               content
===================  =====================================================
``gold``             Gold sequence, pilot and scrambling initial values
``coding``           CRC-16 and RNTI mask, tail-biting convolutional
                     encoder, circular buffer and register-file entry
                     numbers, rate matching, rounding, Viterbi decoder
``resource``         element numbering, CRS and CSI-RS elements, search
                     space, ECCE to EREG maps, element order and ports of a
                     candidate, search order
``receiver``         tone banks, channel estimates and estimate banks,
                     combining and soft bits, descrambling, rate
                     dematching, CRC check, one decode
``registers``        register map and masks, table decoding, commit
                     legality, the ``Block`` class (APB writes and reads,
                     commits, streams, counters, hit and done records)
``transmitter``      DCI coding, scrambling, QPSK, mapping, pilots, channel,
                     noise and 10-bit quantization of a stream
===================  =====================================================

``Block.stream`` takes one stream's beats with its carrier, subframe and
frame and returns its records in posting order. A pending commit of the
carrier takes effect first, as at the first beat on the block.

``model/gen_cases.py`` holds one function per bench case. A case drives a
``Block`` through the same register accesses and streams that it writes for
the bench, so that the expected records come from the model alone. Every
EPDCCH that a case places must be found in the records unless the case says
otherwise (noise, streams that are not searched, candidates on
``SYNC_PAIRS`` in subframes 0 and 5). The generator also refuses an APB
access whose outcome would depend on how far a stream in flight has got.

Antenna selection
-----------------

From release 1.1 the model makes the masked compares of the decoding
algorithm chapter, in the order given there. With the RNTI index of a hit
it returns whether the hit came from a masked compare and whether
compares of both kinds matched, which give data[56] and data[57] of the
hit record. The model counts a masked hit like any other. Its transmitter
scrambles the CRC of a port-1 grant with the RNTI XOR 0x0001, so that a
case can place one. With ``ant_sel`` clear the model gives the records of
release 1.0.

Running
-------

==============================================  ===========================
command                                         result
==============================================  ===========================
``python3 model/gen_cases.py``                  writes every case folder
                                                under ``tests/cases``
``python3 model/gen_cases.py search noise``     writes the named cases only
``python3 model/gen_cases.py --dump DIR``       writes intermediate values
                                                of every case to
                                                ``DIR/CASE/streamN.txt``
                                                instead of the cases
``python3 model/selftest.py``                   runs the self-test, exits
                                                non-zero on a failure
==============================================  ===========================

The seeds are fixed, so the case files are the same on every run. All cases
are written in a few seconds. The case folders are committed with the
generator, and must be written again after any change to the model or the
cases.

A dump file lists, for one stream, the non-zero tone-bank words, every
estimate and estimate-bank word, and for each decode its ECCEs, elements
(pair, symbol, subcarrier, port), soft bits after descrambling, register
file before the Viterbi pass, the decisions of step 64 (bit ``n`` for state
``n``), the best end state, the decoded bits and the matching RNTI index.

Case files
----------

Each case folder holds three files in ``$readmemh`` format, one entry a
line. The first line is a comment naming the generator and the case, and
most entries carry a comment that describes them.

``apb.hex`` holds 52-bit entries, op in bits 51 to 48, byte address in bits
47 to 36 and data in bits 31 to 0:

====  ==========================================================
op    action
====  ==========================================================
0     end of the list
1     write
2     read, compare with data
3     write that must complete with PSLVERR
4     read that must complete with PSLVERR
5     wait until ``data`` done records have been received in all
6     wait ``data`` ``pclk`` cycles
7     allow ``data`` more streams to start (none at the start)
====  ==========================================================

``tones.hex`` holds 144-bit entries, all streams back to back in order:

==========  ==============================================
bits        field
==========  ==============================================
119 .. 0    ``tone_data``
120         ``tone_last``
123 .. 121  ``tone_carrier``
127 .. 124  ``tone_subframe``
130 .. 128  ``tone_frame``
142 .. 131  zero
143         end of the list (no more beats)
==========  ==============================================

``records.hex`` holds 80-bit entries, the tag in bits 79 to 64 and the
record body in bits 63 to 0, in the order that the block must post them.
The list ends with tag ``FFFF``.

Cases
-----

================  ==========================================================
case              content
================  ==========================================================
``workload``      five carriers of 16 pairs (a localized and a distributed
                  set of 8 pairs), 16 candidates at levels 1, 2 and 4 and
                  three payload sizes of 56 bits, 48 decodes a carrier,
                  EPDCCHs on several RNTIs; all five committed first, then
                  streamed back to back
``csirs``         NZP and ZP CSI-RS present alone and together, and absent
                  by period and offset; localized and distributed EPDCCHs
                  that lose elements to the CSI-RS
``pilots``        two sets with different PRBs, pilot and scrambling
                  identities; localized EPDCCHs on each of ports 107 to 110,
                  PRB numbers of both parities and PRB 109
``backtoback``    carriers with different payload sizes and RNTIs back to
                  back, the last decode of every search a hit
``badstreams``    short and long streams, carriers 6 and 7, a carrier whose
                  table was never committed, each followed by a good stream
``commit``        illegal tables refused, a second commit request, shadow
                  writes refused while a commit is pending, a commit during
                  a stream applied at the next stream, a refused commit that
                  leaves the active table in use
``search``        levels 8 to 32, distributed sets of 2, 4 and 8 pairs,
                  ``SYNC_PAIRS`` in subframes 0 and 5, CRS with 1, 2 and 4
                  ports, start symbols 0 to 4, up to 8 candidates, payloads
                  of 8 and 56 bits
``noise``         low SNR, some EPDCCHs fail their CRC, and a noiseless
                  stream whose hits depend on the branch-metric clamp
``apb``           ID, reserved bits of every table register, unmapped
                  addresses, a disabled RNTI, counters after one stream
``backpressure``  traffic of a small back-to-back case, many hits
``resets``        one carrier and four short streams, records of an
                  undisturbed run
================  ==========================================================

The commit case waits 30 ``pclk`` cycles after allowing its first stream
before the commit that must fall inside that stream. The stream is 896
beats long, so the bench must start it within about 300 ``clk`` cycles.

Self-test
---------

The self-test checks:

* CRC-16 known answers (``123456789`` gives ``31C3``) and the RNTI mask;
* the first 32 bits of the Gold sequence for five initial values, typed in
  from the definition, and 2,640 bits against a direct implementation of
  the definition;
* rounding of ties and the search-space start;
* the register-file entry formula against the circular buffer built
  explicitly, for every K from 24 to 72;
* 300 noiseless encoder and decoder round trips with random payloads,
  RNTIs and lengths from 3K to 9K, and 12 noiseless runs of the whole chain
  with random tables;
* the modulo window: soft bits of +-31, so that branch metrics reach 73,
  give the same decisions as exact arithmetic, and the path-metric spread
  stays at or below 6 x 73;
* a known vector full of equal metrics, which decodes to its known answer
  with the block's tie rule and to something else with the opposite rule;
* commit legality;
* that the noise case's register files or survivors change when any one of
  the rounding, saturation or tie rules is changed.

Limits
------

The model gives the records and their order, not their timing. It does not
model cycles, gather stalls (the ``STALLS`` register), the search-running
status bit, backpressure, resets or APB timing, so the cases read
``STALLS`` and ``STATUS`` bit 8 only where their values are certain. A
change of one rounding or saturation rule moves register-file entries and
survivors in the noise case, but need not change a record, so the bench
alone does not prove every rule. The dump serves that comparison.

The transmitter is a stimulus source, not a channel model. Every PRB pair
and port has its own flat gain to each antenna, redrawn when its magnitude
is below 0.5. Elements that carry no EPDCCH or pilot, such as CRS, CSI-RS
and elements before the start symbol, carry noise only.

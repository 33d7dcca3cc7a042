Mussel-LDPC design plan
=======================

Mussel-LDPC is the hard-decision bit-flipping LDPC decoder of a PCIe Gen5 SSD
controller, built in ASAP7 for a 1.0625 GHz core clock. The top level,
``mussel_top``, holds four copies of one hardened partition, ``mussel_core``,
each decoding one frame at a time, and its own units: the input distributor,
the output reorder and fallback buffer, the AHB-Lite register block on the
fabric clock, and the pass-through bus of the flash write path. The ports and
registers are specified in :doc:`interface`.

Code
----

The code is quasi-cyclic with circulants of Z = 64: 16 row blocks by 144
column blocks, every column block of weight 3, so 9,216 bits and 1,024 checks.
Column blocks 0 to 127 carry the 8,192 user bits (1 KB) and column blocks 128
to 143 the parity.

Column block *j* connects to row blocks 3 *j*, 3 *j* + 1 and 3 *j* + 2
(modulo 16), its three ports *k* = 0, 1, 2 in that order, each through a
circulant of shift *s*\ (*j*, *k*). Bit *l* of column block *j* is in check
*p* = (*l* + *s*) mod 64 of each of its row blocks. In matrix terms,
H[64 *r* + *p*][64 *j* + *l*] = 1 exactly when *r* is a row block of column
*j* and *p* = (*l* + *s*) mod 64.

The shifts are made by ``model/basematrix.py``, which checks that:

- the three row blocks of a column block differ;
- two column blocks that share a row block are at least 4 apart in processing
  order, counting the wrap from block 143 to block 0 (with this row pattern
  they are at least 5 apart);
- the lifted graph has no 4-cycle;
- the 1,024 x 1,024 parity part is invertible over GF(2).

The script writes the table of shifts into ``model/basematrix.json`` and the
core's table into ``rtl/core/mussel_code_pkg.sv``. Both are generated files.

Encoding is systematic: the parity bits *p* solve H\ :sub:`p` *p* =
H\ :sub:`u` *u* over GF(2) for user bits *u*. The decoder does not encode; the
model encodes the test frames.

Decoding rule
-------------

The rule is the probabilistic gradient-descent bit-flipping rule (PGDBF) of
*Recent Advances on Stochastic and Noise Enhanced Methods in Error Correction
Decoders*, section III, with a perturbation that is taken from an LFSR so that
every frame is reproducible.

Each bit has a channel sign *y* and a reliability bit *r*, and a decision *x*
that starts at *y*. Its energy is

  E = w + s\ :sub:`1` + s\ :sub:`2` + s\ :sub:`3`

where *w* is +1 when *x* equals *y* and -1 otherwise, doubled when *r* is 1,
and each *s* is +1 for a satisfied check and -1 for an unsatisfied one. E lies
in -5 to +5. In iteration *i* the bit flips when E < T\ :sub:`i`, or when
E = T\ :sub:`i` and its perturbation bit is 1. T\ :sub:`i` is the threshold
of iteration *i* from the register table (four-bit two's complement).

Processing order
~~~~~~~~~~~~~~~~

An iteration visits column blocks 0 to 143 in order. A column block's 64 bits
are decided together from the syndrome as it stands after every earlier column
block of the iteration has been applied. The result is exactly that of a serial
schedule, because column blocks that share a row block are at least 4 apart
and the loop writes a row block back within 4 cycles (see `Core`_).

Iteration 1 takes the current decisions from the channel signs. The syndrome
at the start of a frame is H *y*.

A frame ends after the first iteration at whose end the syndrome is zero
(converged), or after the iteration whose number equals the limit (``limit`` =
0 is taken as 1), with a non-zero syndrome (failed). Every frame runs at
least one iteration, even one whose channel signs are a codeword. The frame's
outcome is its final decisions, the number of iterations run and the failed
bit.

Perturbation
~~~~~~~~~~~~

The perturbation bits come from a 127-bit LFSR with characteristic polynomial
x\ :sup:`127` + x + 1, that is, the bit sequence b\ :sub:`t+127` =
b\ :sub:`t+1` XOR b\ :sub:`t`. The LFSR is loaded at the start of every frame
from the frame's seed *S* (32 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - b\ :sub:`0` to b\ :sub:`31`
     - *S*\ [0] to *S*\ [31]
   * - b\ :sub:`32` to b\ :sub:`63`
     - NOT *S*\ [0] to NOT *S*\ [31]
   * - b\ :sub:`64` to b\ :sub:`95`
     - *S*\ [0] to *S*\ [31]
   * - b\ :sub:`96` to b\ :sub:`126`
     - NOT *S*\ [0] to NOT *S*\ [30]

The state is never all zeros. Column block visit number *v* of the frame
(*v* = 144 (*i* - 1) + *j* for column block *j* of iteration *i*) uses the
bits b\ :sub:`64v` to b\ :sub:`64v+63`, bit *l* for lane *l*. In hardware the
state register holds b\ :sub:`64v` to b\ :sub:`64v+126` and advances by 64
steps a visit: new bit *k* is old bit *k* + 64 for *k* < 63, and old bits
*k* - 62 XOR *k* - 63 for *k* = 63 to 126.

Default configuration
~~~~~~~~~~~~~~~~~~~~~

At reset every threshold is -1, the limit is 8 and the seed is 0x1D0C_5EED. A
bit then flips outright when its energy is -2 or less, and with its
perturbation bit when its energy is -1. The model's README gives the
convergence that this gives on the test frames.

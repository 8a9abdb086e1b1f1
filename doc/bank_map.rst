Bank map
========

Every lookup, fill and feedback entry of the unit works on one 64-bit map word.
A lane's 48-bit nibble address ``N`` names the word (``W`` = ``N[47:4]``) and
the tile in it (``N[3:0]``), and the low bits of ``W`` choose the banks. The
slice keeps one map word per L1 line in four direct-mapped banks, and the top's
L2 keeps 16-byte lines, two map words each, in four direct-mapped banks.

Address fields
--------------

.. list-table:: L1 (slice, ``rfu_coalescer`` and ``rfu_res_bank``)
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits of ``N``
     - Use
   * - bank
     - ``[5:4]``
     - One of the slice's four residency banks (``u_bank0`` to ``u_bank3``)
   * - index
     - ``[13:6]``
     - Line within the bank, the address of all three macros of the bank
   * - tag
     - ``[47:14]``
     - 34 bits, held whole in the bank's 256x34 tag macro

.. list-table:: L2 (top, ``rfu_l2`` and ``rfu_l2_bank``)
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits of ``N``
     - Use
   * - half
     - ``[4]``
     - Which 64-bit half of the 16-byte line holds ``W``
   * - bank
     - ``[6:5]``
     - One of the four L2 banks (``u_l2.g_bank[0]`` to ``u_l2.g_bank[3]``)
   * - index
     - ``[14:7]``
     - Line within the bank, the address of its tag and data macros
   * - tag
     - ``[47:15]``
     - 33 bits, stored as ``{parity, N[47:15]}`` in the 256x34 tag macro

For example, ``N`` = 0x2468AD is tile 13 of ``W`` = 0x2468A. It lies in L1
bank 2 at index 0xA2 with tag 0x91, and in L2 bank 1 at index 0xD1 with tag
0x48, in the low half of the line.

Map word
--------

A map word holds 16 entries of 4 bits, little endian, and tile ``t`` is in
bits ``[4t+3:4t]``. Four neighbouring tiles form a region, ``r`` = ``N[3:2]``,
which is the unit of feedback. The L1 stores the word in two 256x32 macros
that are read together. The low macro holds regions 0 and 1 and the high
macro regions 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Bits
     - Tiles
     - Region
     - L1 macro
   * - [15:0]
     - 0 to 3
     - 0
     - ``u_data_lo``, bits [15:0]
   * - [31:16]
     - 4 to 7
     - 1
     - ``u_data_lo``, bits [31:16]
   * - [47:32]
     - 8 to 11
     - 2
     - ``u_data_hi``, bits [15:0]
   * - [63:48]
     - 12 to 15
     - 3
     - ``u_data_hi``, bits [31:16]

In the L2, the 128-bit data macro holds map word ``2L`` in bits [63:0] and
``2L + 1`` in bits [127:64], for the 16-byte line ``L`` = ``N[47:5]``, which is
how the fill read returns them on the fabric.

Feedback store
--------------

The merger keeps, for every L1 line, the lowest requested mip of each of its
four regions, 4 bits each, which makes 16 bits per line. The two 128x64
register files hold the 1,024 lines of the four L1 banks: the line at index
``i`` of L1 bank ``b`` is in feedback bank ``i[0]`` = ``N[6]``, word
``i[7:1]`` = ``N[13:7]``, field ``b`` = ``N[5:4]``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Bits
     - Contents
   * - feedback bank
     - ``N[6]``
     - ``u_merger.u_fb_bank0`` or ``u_merger.u_fb_bank1``
   * - word
     - ``N[13:7]``
     - One of 128 words, the four L1 lines of one index pair
   * - field of L1 bank ``b``
     - word bits [16b+15:16b]
     - The entry of the line at index ``N[13:6]`` of L1 bank ``b``
   * - region ``r`` in a field
     - field bits [4r+3:4r]
     - Lowest requested mip of tiles ``4r`` to ``4r+3``, 15 for none

For the example above, the entry of ``W`` = 0x2468A is field 2 (word bits
[47:32]) of word 0x51 in feedback bank 0, and its region 3 is word bits
[47:44]. A write-back carries the same 16 bits as the entry of ``W`` in
memory, where bits ``[4r+3:4r]`` again hold region ``r``.

Memory instances
----------------

Each memory sits behind a wrapper whose macro instance is ``u_macro``. The
instance names are those of the routed layouts, with ``.`` between levels of
hierarchy. The top's table lists its own eight memories and then the 14 of
each slice, at their places on the die, 64 in all.

.. include:: bank_map_instances.rst

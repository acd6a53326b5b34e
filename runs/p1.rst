Run p1: first placement, file region at 0.45 of the height
==========================================================

The first run through detailed placement put the file region's centre at 0.45
of the die height, west of the SRAM columns. Placed timing at SS:

::

    wns max -78.1
    tns max -569.7
    u_stream.u_compress.u_packer.next_entry[4]   -78.1
    u_stream.u_compress.u_packer.next_entry[3]   -72.7
    u_stream.u_compress.u_packer.pk_addr[4]      -51.0
    u_stream.u_compress.u_packer.bank_words[6]   -29.1

All ten worst paths end in the packer. Its stall decision starts at the bank
logic next to the SRAM enable pins, at the top of the SRAM columns, and
returns to the packer beside the file region: about 320 um of wire in one
cycle. The packer sits between the file (read port 4) and the position banks,
so the loop is set by where the file region stands against the top of the
columns.

Fix: the file region was moved up to 0.52 of the height (run p2), which
shortens the loop. The loop itself goes back to the RTL, where the stall
decision can be registered a cycle earlier.

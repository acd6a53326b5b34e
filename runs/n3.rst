Run n3: SRAM clock buffers beside their taps
============================================

Run n3 kept run n2's fence and offset and placed each SRAM's clock buffer
beside the driver of the tree net that it hangs on, so that the buffer, not
the tree net, drives the wire to the SRAM (``SRAM_CLOCK_BUFFER = tap``).
Placement was run n2's.

The tree nets kept their delay, and the SRAMs came 104 to 151 ps before the
mean at SS (51 to 71 ps at FF), earlier than the 55 to 111 ps that placement
estimates gave them. The worst setup into an SRAM input at SS was +176.1 ps
(``u_pos_buf.u_ram3``, ``addr_in``, at -151 ps). Setup stayed on the
compressor at +3.9 ps, and the hold buffers grew to 795 at ports, 160 at SRAM
inputs, 29 on scan links and 739 functional, nearly all on ends that the
routed layout shows with more than 20 ps to spare (mean slack of the padded
register ends +37.3 ps). Run n4 built the same settings without the fence,
to part the fence's share from the SRAM clocks'. The run was not signed off.

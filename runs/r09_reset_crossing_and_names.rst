r09: reset bypass, duplicate names and the first sign-off run
==============================================================

The crossing check of r07 still failed on the core reset: synthesis had built reset_sync's test bypass as
a multiplexer with a consensus term, so the raw reset pin reached each domain's reset net in functional
mode too. We replaced the bypass by an OR with ``test_mode``: in test mode every domain is held out of
reset and the scan chains set the state, and in functional mode the pin reaches nothing but its
synchronizer.

The first full sign-off run on the routed ECO variant then stopped in the netlist reader::

    ERROR: Cannot add cell `\rx_clk0_capture_east' because a signal with the same name was already created

The clock-tree script named each capture buffer's output net after the buffer, and the post-tree script
did the same for the SRAM clock buffers. Both now append ``_out``. The scan stitch also left a shared tie
net under the name of the scan_out port it no longer drove; it is renamed before the port is moved.

=====================  =====================  =====================
Check                  before                 after
=====================  =====================  =====================
crossings              11 of 12 (reset)       12 of 12
structure, equiv       reader error           pass
=====================  =====================  =====================

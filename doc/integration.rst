Integration notes
=================

These notes are for chip integration.
They list what Orchid-SLD needs from the chip around it and what it assumes, beyond the ports and registers of the Orchid-SLD interface note.

Clock
-----

The port budgets of ``orchid_top`` count from the mean arrival of ``clk`` at the port registers, not from the ``clk`` pin.
The block's clock tree puts that arrival at about 510 ps after the pin at SS (the plan's budget, 536 ps with the late derate).
The feed handler, the alert sink and the block must therefore see one clock, so chip integration must deliver ``clk`` to the block pin early by the block's insertion delay at each corner.
The figure for each corner comes from the routed block's timing report and is given in the hand-off.
We ask for the pin to lead the neighbours' registers by that latency within 20 ps at every corner.
A clock aligned to the pin instead would leave ``evt_ready`` about 100 ps late at the feed handler, and the ingress data would break hold, which no slower clock cures.

``tck`` is asynchronous to ``clk`` and may run at up to 50 MHz.

Reset
-----

``rst_n`` may be asserted and released at any time, because the block synchronizes its release.
After release the block clears its memories and raises ``evt_ready`` about 260 cycles later.
An MBIST run leaves the memories holding test patterns, so a core reset must follow it before functional traffic.

Event stream
------------

Timestamps must not decrease, and two timestamped events in a row must be less than 2^32 us (71.6 minutes) apart.
A feed that can go quiet for longer must send a book-top update as a heartbeat, or reset the block before trading resumes.

Power
-----

The block is fed from VDD and VSS bumps on M9.
Each rail's bumps are 50 um apart, and the VDD and VSS arrays are offset by 25 um in x and y.
We take each bump as a 16 um square pad fed wherever an M9 strap runs under it, and the IR-drop results rest on that assumption.
A package with smaller pads or fewer bumps must be checked again.

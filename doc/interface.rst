Interface
=========

What is seen at the ports and registers of the initiator. The wire formats of both links
are in the specification (Links, Frames and descriptors). Registers are reached over the
host link with ``REGREQ`` frames and answered with ``REGRSP`` frames.

Register map
------------

=================  ====================================================
address            block
=================  ====================================================
0x0000 to 0x00FF   management (control, reset, sideband, error log, flash)
0x0100 to 0x013F   host link state
0x0140 to 0x017F   drive link state
0x0200 to 0x02FF   virtual drive table
0x0300 to 0x03FF   command path status and counters
0x0400 to 0x04FF   data path counters and error injection
0x0500 to 0x050F   lock manager status
=================  ====================================================

An access to an address outside these ranges is answered with the error bit of
``REGRSP`` set. Every register is 32 bits wide at an address that is a multiple of 4,
and every block refuses an access whose address has bit 0 or bit 1 set. Such an access
is answered with the error bit set and zero read data, and changes nothing. It never
reaches the register at the aligned address below it. The accesses to one block are
carried out one at a time in the order the ``REGREQ`` frames arrive, so two writes to one
register take effect in that order, and the ``REGRSP`` frames leave in that order. What an
access meets in a domain reset, and how it is ordered against commands and across blocks,
is given in Requests that meet.

Lock manager status
-------------------

All four registers are read-only, and a write is answered with the error bit set.

======  =========================================================================
offset  content
======  =========================================================================
0x00    bits 6:0 locks held, bits 22:16 requests waiting
0x04    bits 15:0 client errors (release by a non-holder, second acquire),
        bits 21:16 the stripe operation of the last one, bit 22 set when it was a
        release
0x08    held mask, stripe operations 0 to 31
0x0C    held mask, stripe operations 32 to 63
======  =========================================================================

.. include:: iface/link.rst
.. include:: iface/command.rst
.. include:: iface/lock.rst
.. include:: iface/data.rst
.. include:: iface/management.rst
.. include:: iface/ordering.rst

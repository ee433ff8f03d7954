Requests that meet
==================

This section gives, for every place where two requests can meet on one address or one
resource, what the host or the drive bridge will see. Where the design leaves the order
free, it says so, and a testbench must then accept either outcome.

Commands on the same blocks
---------------------------

Writes are serialized per stripe by the lock manager, and reads take no lock. NVMe leaves
the order of overlapping commands that are in flight at the same time free, and so do we.

==========================================  ====================================================
meeting                                     outcome
==========================================  ====================================================
two writes in flight on one stripe          The two writes are applied to the stripe one after
                                            the other, each whole. Every block they both cover
                                            ends with the data of the one applied second, and P
                                            and Q match the data once both have succeeded. Which
                                            one goes second is free, and it can differ from
                                            stripe to stripe.
a command sent after a write's CPL          Sees the write's data, unless the write failed.
a read and a write in flight on a block     The read returns the block as it was before the
                                            write or after it, whole, because a member writes
                                            one logical block atomically. Different blocks of
                                            one read can come from different sides of the
                                            write.
a failed write and its blocks               Each block it covers holds its old or its new data.
                                            The stripe stays in doubt, and the next write to it
                                            rebuilds P and Q from all data chunks.
two commands with one CID in flight         Not checked. Both run, and their CPL frames carry
                                            the same CID in either order.
two virtual drives on the same member LBAs  Not serialized and not checked. The virtual drive
                                            tables must not overlap on any member.
==========================================  ====================================================

The order between two overlapping writes is the order of their lock requests, and a
write asks for a stripe's lock only when its walk reaches that stripe. A command has at
most four stripe operations open, and a new command starts its first stripe before any
earlier command's walk goes on, so the order need not be the order of the commands. For
example, on a 6+2 RAID 6 set, write A covers blocks 0 to 59 (stripes 0 to 9) and write B,
sent right behind it, covers blocks 36 to 41 (stripe 6). A's walk waits at stripe 4 while
stripes 0 to 3 are written. B locks stripe 6 at once and completes, and A's write of
stripe 6 comes later, so stripe 6 ends with A's data.

Completions, data and data requests
-----------------------------------

===========================================  ====================================================
meeting                                      outcome
===========================================  ====================================================
CPL frames of different commands             Any order. A command that fails a front end check
                                             completes at once and can overtake earlier commands.
a read's CPL and its RDATA frames            Every RDATA frame of the read leaves before its CPL,
                                             each exactly once.
a parent number used again                   The CPL of the earlier command leaves before any
                                             RDATA frame of the later one. A WREQ of the later
                                             command can leave before that CPL, so the host
                                             bridge must match a WREQ by its CID.
REGRSP against CPL, RDATA and WREQ           No order. REGRSP frames go first at every frame
                                             boundary of the host link.
WDATA for an ended request or a reused slot  Dropped and counted (WDATA_UNMATCHED), because the
                                             slot generation in the tag no longer matches.
===========================================  ====================================================

Register requests
-----------------

An access to the command path's own registers (0x0200 to 0x03FF) is carried out as soon
as its ``REGREQ`` frame has arrived, in order with the ``CMD`` frames around it. Every
other access is forwarded to its block one at a time, in the order the ``REGREQ`` frames
arrive. The ``REGRSP`` frames leave in that order too, and each carries the request number
of its ``REGREQ``. Commands are not held behind a register access, which gives these
outcomes.

===========================================  ====================================================
meeting                                      outcome
===========================================  ====================================================
a local write and a CMD behind it            A write to 0x0200 to 0x03FF takes effect before the
                                             front end checks the command, and after it has
                                             checked every command ahead of it.
any other write and a CMD behind it          No order. A host that needs the write in force first
                                             (INJECT before a write command, for example) must
                                             wait for its REGRSP.
a forwarded access and an own-range access   The own-range access can take effect first, because
behind it                                    it does not wait for the register bus. Its REGRSP
                                             still leaves second. A host that needs the forwarded
                                             write in force first (a RESET bit before a read of
                                             STATUS, for example) must wait for its REGRSP.
a REGREQ behind 16 waiting requests          Held on the host link until the oldest waiting
                                             request goes into service. The CMD frames behind it
                                             wait with it, and nothing is dropped.
a geometry write and open commands           Ignored under the rule of the virtual drive table
                                             (Command path unit, Registers), with no error bit,
                                             so software reads the entry back to see whether
                                             the write took.
clearing enable and that drive's commands    Commands ahead of the write on the host link run on.
                                             Later ones complete with invalid namespace.
a DOUBT_FULL clear and that drive's writes   Clearing a bit forgets every in-doubt mark of that
                                             virtual drive that did not fit in the table.
                                             Software may clear it only with no write to that
                                             drive open and after it has rewritten every stripe
                                             that may be in doubt.
a counter clear and an event in its cycle    The event is lost. In the link units, whose counters
                                             run in the link clocks, the clear crosses over a few
                                             cycles, and events in that window may or may not
                                             survive it.
a log clear and an error event in its cycle  The event waits for the clear and becomes the first
                                             record after it.
INJECT and writes to the chosen bank         The next write into the bank after the arming takes
                                             the flips. If both bank ports write in that cycle,
                                             the mover's write (port A) takes them.
===========================================  ====================================================

An access to the data path or to the management block while its domain is in reset is
answered with the error bit set. While cmd_clk is in reset, which a buf_clk reset
includes, ``REGREQ`` and ``CMD`` frames are dropped by the host link unanswered and counted
in its ``OTHER_DROPS``.

Domain resets requested by register
-----------------------------------

A write to ``RESET`` meets whatever traffic is in flight. The table gives what the host
sees for each bit written alone, with the links up, and what happens to the ``REGRSP`` of
that write.

======  ==================  =================================================================
bit     ``REGRSP``          traffic
======  ==================  =================================================================
0, 2    may be lost         A host link loss. The link moves to a new epoch and the host
                            bridge forgets its commands. Open commands get no CPL (each is
                            counted in ``CPL_DROPPED``). Writes still waiting for host data
                            are aborted, writes that have all their data run to the drives,
                            and reads stop sending data.
1, 3    normal              A drive link loss. Every queued and outstanding child fails with
                            not ready, each parent completes with an error, and every stripe
                            that had a write in flight is left in doubt. Commands that arrive
                            before the link is up again complete at once with not ready.
4, 5    never sent          The command path, lock table and queues are lost, and with bit 4
                            the stripe buffer too. Both links move to a new epoch, so the host
                            bridge forgets its commands and no open command gets a CPL. New
                            commands are taken once the data path is flushed and both epochs
                            have moved, and no descriptor leaves before the drive bridge's
                            ``QREP`` for the old epoch.
6       error bit set       Management registers other than ``SIDEBAND`` and ``FAULT_LED``
                            return to zero, a flash command stops with chip select
                            released, and the error log restarts. The sideband pins keep
                            their state, so traffic goes on.
======  ==================  =================================================================

For bits 0 and 2 the ``REGRSP`` leaves only if it reaches the wire before the link's epoch
moves, which is a race that either side can win. A host must therefore treat the epoch
change as the end of the access. If the link was not up, a reset of its receive or
transmit domain only restarts training and is no loss.

Flash commands and reload
-------------------------

The flash image manager runs one flash command at a time, and each command takes its
address, length, expected CRC and read mode when it starts.

==========================================  ====================================================
meeting                                     outcome
==========================================  ====================================================
a flash command while another runs          Dropped. The write to FLASH_COMMAND is answered
                                            without the error bit, reads back the dropped value,
                                            and FLASH_STATUS shows cause busy.
a parameter written while a command runs    FLASH_ADDRESS, FLASH_LENGTH, FLASH_EXPECT and
                                            FLASH_CONFIG are taken at once and used from the
                                            next command on.
FLASH_DATA while a command runs             Refused with the error bit, and the page buffer
                                            index does not move.
RELOAD while a command runs                 Refused with the error bit, and reload_n stays high.
any request after an accepted RELOAD        The device starts its configuration while reload_n
                                            is low, so later requests, and the REGRSP of the
                                            RELOAD itself, may get no answer. A host sends
                                            nothing after a RELOAD and waits for the links to
                                            train again.
RELOAD before the update is complete        Accepted. The device then configures from whatever
                                            image is valid, which after an erase or an
                                            unfinished first sector is the golden image.
a mgmt reset during a flash command         The command stops with chip select released, and the
                                            update state returns to idle. A program or erase
                                            already started runs on inside the flash, and the
                                            next command waits until it has finished.
a mgmt or board reset during the reload     reload_n goes high at once, so the pulse is cut
                                            short. Whether the device still reconfigures depends
                                            on its minimum PROGRAMN low time.
==========================================  ====================================================

The drive bridge's view
-----------------------

========================================  ====================================================
meeting                                   outcome
========================================  ====================================================
descriptors for one member                No fixed order. ABORT frames go first, and first
                                          children of parents go ahead of other children.
read and write of one block in an RMW     The write descriptor leaves only after all eight
                                          DRDATA frames of the read have arrived.
a DESC and its DWDATA frames              Every DWDATA frame leaves after the DESC.
an ABORT and its child's DWDATA frames    Frames already handed to the link can arrive before
                                          or after the ABORT. The bridge completes the child
                                          once, aborted if its data was not all there, and
                                          drops frames that arrive after that.
an ABORT and its child's DCPL             If the bridge has already completed the child it
                                          ignores the ABORT. We take the one DCPL either way.
a new drive epoch and old children        No descriptor of the new epoch leaves before the
                                          QREP for the old one, so an old write never lands
                                          after a new write to its stripe.
a child tag used again                    Only after its DCPL has arrived, and with the next
                                          generation. A child dropped at a drive epoch
                                          change, or lost in a cmd_clk reset, needs no DCPL.
                                          Its tag may be used again, with any generation, in
                                          a descriptor that leaves after the QREP of its
                                          epoch.
========================================  ====================================================

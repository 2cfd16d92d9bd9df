.. ===========================================================================
.. interface.rst : ports, formats and registers of the locator
.. ===========================================================================

=========================================
PSA interaction locator: interface
=========================================

1 Conventions
=============

Every port of the core domain is sampled and driven at the rising edge of
``clk``. A valid/ready transfer takes place in a cycle in which both are
high. Valid, once raised, is held with its data until the transfer. Bit
ranges are written ``high:low``. Signed values are two's complement.

2 Top-level ports
=================

The ports of ``psa_locator`` are listed below by group.

.. table:: Top-level ports

   ============================  =====  ======  =====  ===========================================
   Port                          Dir    Width   Edge   Description
   ============================  =====  ======  =====  ===========================================
   ``clk``                       in     1       south  core clock, 1.4 GHz
   ``rst_n``                     in     1       south  core reset, active low
   ``scan_en``                   in     1       south  scan shift enable
   ``test_mode``                 in     1       south  test mode: reset bypass, clock gates open
   ``scan_in``                   in     21      south  scan chain inputs
   ``scan_out``                  out    21      south  scan chain outputs
   ``event_valid``               in     1       south  event beat valid
   ``event_ready``               out    1       south  event beat accepted
   ``event_data``                in     128     south  event beat
   ``event_last``                in     1       south  last beat of an event
   ``basis_req_valid``           out    1       north  basis request valid
   ``basis_req_ready``           in     1       north  basis request accepted
   ``basis_req_data``            out    32      north  basis request
   ``fillN_valid`` (N = 0 to 3)  in     1       north  fill beat valid for engine N
   ``fillN_data``                in     512     north  fill beat
   ``fillN_last``                in     1       north  last beat of a fill
   ``result_valid``              out    1       east   result valid
   ``result_ready``              in     1       east   result accepted
   ``result_data``               out    128     east   result
   ``reg_clk``                   in     1       east   register clock, 100 MHz nominal
   ``reg_rst_n``                 in     1       east   register reset, active low
   ``reg_req``                   in     1       east   access request, held until ``reg_ack``
   ``reg_write``                 in     1       east   1 for a write
   ``reg_addr``                  in     16      east   register address
   ``reg_wdata``                 in     32      east   write data
   ``reg_ack``                   out    1       east   access done
   ``reg_rdata``                 out    32      east   read data, valid with ``reg_ack``
   ============================  =====  ======  =====  ===========================================

The scan chains are mapped to ``scan_in`` and ``scan_out`` as follows: bits
4N+3:4N to engine N, bits 17:16 to the front end, bits 19:18 to the top's
``clk`` chains and bit 20 to the top's ``reg_clk`` chain. An engine chain
passes one ``clk`` register at the top between ``scan_in`` and the engine,
and one between the engine and ``scan_out``, so it is two bits longer at
the top's pins than the engine's own chain.

3 Partition ports
=================

The engine (``psa_engine``) has the following ports. ``fill_*`` lie on its
north edge and all others on its south edge, with ``clk`` at the middle.

.. table:: Engine ports

   ===================  =====  =====  ==========================================
   Port                 Dir    Width  Description
   ===================  =====  =====  ==========================================
   ``clk``, ``rst_n``   in     1      core clock and reset
   ``scan_en``          in     1      scan shift enable
   ``test_mode``        in     1      test mode
   ``scan_in``          in     4      scan chain inputs
   ``scan_out``         out    4      scan chain outputs
   ``fill_valid``       in     1      fill beat valid
   ``fill_data``        in     512    fill beat
   ``fill_last``        in     1      last beat of a fill
   ``search_valid``     in     1      search beat valid, never stalled
   ``search_data``      in     128    search beat
   ``search_credit``    out    1      one-cycle pulse: a trace-queue entry freed
   ``basis_req_valid``  out    1      one-cycle request pulse, no back-pressure
   ``basis_req_data``   out    32     request, engine field 0
   ``result_valid``     out    1      result valid
   ``result_ready``     in     1      result accepted
   ``result_data``      out    128    result, engine field 0
   ``cfg_valid``        in     1      configuration access, one cycle
   ``cfg_write``        in     1      1 for a write
   ``cfg_addr``         in     8      local register address
   ``cfg_wdata``        in     32     write data
   ``cfg_rdata``        out    32     read data, from the cycle after a read
   ===================  =====  =====  ==========================================

The front end (``psa_frontend``) has ``clk``, ``rst_n``, ``scan_en``,
``test_mode``, two scan chains and the ``cfg_*`` ports as the engine, and
the following, all on its south edge.

.. table:: Front-end ports

   =================  =====  =====  ==========================================
   Port               Dir    Width  Description
   =================  =====  =====  ==========================================
   ``event_valid``    in     1      event beat valid
   ``event_ready``    out    1      event beat accepted
   ``event_data``     in     128    event beat
   ``event_last``     in     1      last beat of an event
   ``trace_valid``    out    1      search beat valid
   ``trace_ready``    in     1      search beat accepted
   ``trace_data``     out    128    search beat
   =================  =====  =====  ==========================================

4 Event format
==============

An event is 154 beats. The header beat is laid out as follows. Bits not
listed are 0 and ignored.

.. table:: Event header, beat 0

   ========  ============  ===============================================
   Bits      Field         Description
   ========  ============  ===============================================
   15:0      tag           event tag, returned with every result
   22:16     crystal       crystal number, 0 to 119
   25:24     type          crystal type, 0 to 2
   67:32     hit mask      bit ``s`` enables segment ``s``
   ========  ============  ===============================================

Beats 1 to 5 carry 40 words of 16 bits: word ``k`` lies in beat
``1 + k / 8``, bits ``16(k mod 8)+15:16(k mod 8)``. Words 0 to 35 are the
segment energies, word 36 the core energy and words 37 to 39 are 0. Beats 6
to 153 carry the traces: sample ``n`` of trace ``t`` (0 to 35 the segments,
36 the core) lies in beat ``6 + 4t + n / 8``, bits
``16(n mod 8)+15:16(n mod 8)``, as a 14-bit value sign-extended to 16 bits.

5 Search format
===============

A search on ``trace_*`` and ``search_*`` is 25 beats. The header beat is laid
out as follows.

.. table:: Search header, beat 0

   ========  ============  ===============================================
   Bits      Field         Description
   ========  ============  ===============================================
   127:112   tag           event tag
   111:105   crystal       crystal number
   104:103   type          crystal type
   102:97    segment       hit segment, 0 to 35
   96:81     energy        hit segment's energy
   80:77     flags         bit 77: ``NO_T0``, the core never reached its level
   ========  ============  ===============================================

Beats 1 to 24 carry the 192 normalized samples: sample ``n`` lies in beat
``1 + n / 8``, bits ``16(n mod 8)+15:16(n mod 8)``, as a 12-bit value
sign-extended to 16 bits. Samples 0 to 31 are the hit segment, then 32 each
for neighbours ``n0`` to ``n3`` and the core.

6 Basis request and fill formats
================================

.. table:: Basis request

   ========  ============  ===============================================
   Bits      Field         Description
   ========  ============  ===============================================
   31:30     engine        engine number, filled in by the top
   29        bank          0 or 1
   28:27     sequence      per-bank sequence number
   26:25     type          crystal type
   24:19     segment       hit segment
   18        phase         0 coarse, 1 fine
   17:12     x             fine centre, 2 mm grid (0 for coarse)
   11:6      y             fine centre
   5:0       z             fine centre
   ========  ============  ===============================================

A fill beat is four 128-bit words, word ``w`` in bits ``128w+127:128w``. Each
word holds 12 basis samples of 10 bits (sample ``q`` in bits ``10q+9:10q`` of
the word) and a spare byte in bits ``128w+127:128w+120``.

.. table:: Fill beat spare bits

   =========  ============  ======================================================
   Bits       Beat          Field
   =========  ============  ======================================================
   123        every beat    bank of the request
   122        every beat    phase of the request
   121:120    every beat    sequence number of the request
   253:248    beat 0        x coordinate of the point
   381:376    beat 0        y coordinate of the point
   509:504    beat 0        z coordinate of the point
   248        beat 1        valid flag of the point
   =========  ============  ======================================================

All other spare bits are 0. Beats 0 and 1 of a point carry samples 0 to 95
(words of beat 0: samples 0 to 47), beats 2 and 3 samples 96 to 191.

7 Result format
===============

.. table:: Result

   ========  ============  ===============================================
   Bits      Field         Description
   ========  ============  ===============================================
   127:112   tag           event tag
   111:105   crystal       crystal number
   104:103   type          crystal type
   102:97    segment       hit segment
   96:91     x             fine minimum, 2 mm grid
   90:85     y             fine minimum
   84:79     z             fine minimum
   78:63     energy        hit segment's energy
   62:27     score         weighted sum of squared residuals, 36 bits
   26:23     status        0 ``OK``, 1 ``FILL_ERROR``, 2 ``NO_POINT``
   22:21     engine        engine that computed it
   20:17     flags         search flags (bit 17: ``NO_T0``)
   16:0      reserved      0
   ========  ============  ===============================================

8 Registers
===========

``reg_addr`` bits 15:8 select the partition and bits 7:0 the register.
Every register is 32 bits and is addressed as one word. Bits outside a
register's listed fields read 0, and writes to them are ignored.

.. table:: Partition select

   ===========  ==========================================
   Bits 15:8    Partition
   ===========  ==========================================
   0x00         top
   0x01         front end
   0x02 - 0x05  engines 0 to 3
   0x06         every engine, write only
   other        none: reads 0, writes ignored
   ===========  ==========================================

.. table:: Top registers

   ======  ================  ======  ============  ==========================================
   Addr    Name              Access  Reset         Description
   ======  ================  ======  ============  ==========================================
   0x00    ``TOP_ID``        RO      0x5053_4101   identification
   0x01    ``TOP_SCRATCH``   RW      0             scratch register
   0x02    ``TOP_RESULTS``   RO      0             results taken on ``result_*``
   0x03    ``TOP_CREDITS``   RO      0x0000_AAAA   credits: bits 4N+3:4N for engine N
   0x04    ``TOP_REQUESTS``  RO      0             requests taken on ``basis_req_*``
   ======  ================  ======  ============  ==========================================

.. table:: Front-end registers

   ======  ===================  ======  ======  ==========================================
   Addr    Name                 Access  Reset   Description
   ======  ===================  ======  ======  ==========================================
   0x00    ``FE_THRESHOLD``     RW      20      bits 15:0, hit threshold on segment energy
   0x01    ``FE_T0_FRACTION``   RW      64      bits 7:0, start-time level in 1/256 of core energy
   0x02    ``FE_EVENTS``        RO      0       complete events received
   0x03    ``FE_DROPPED``       RO      0       malformed events dropped
   0x04    ``FE_SEARCHES``      RO      0       searches sent
   0x05    ``FE_LEVEL``         RO      0       bits 11:0, 154 words for each complete event held
                                                plus the beats taken of the event in progress
                                                (none while a malformed event is discarded)
   ======  ===================  ======  ======  ==========================================

.. table:: Engine registers

   ==========  =====================  ======  ===========  ===================================================
   Addr        Name                   Access  Reset        Description
   ==========  =====================  ======  ===========  ===================================================
   0x00-0x17   ``ENG_WEIGHT0`` + k    RW      0x1111_1111  weights 8k to 8k+7, weight 8k+i in bits 4i+3:4i
   0x20        ``ENG_DONE``           RO      0            results returned, of every status
   0x21        ``ENG_FILL_ERRORS``    RO      0            fills of the wrong length
   0x22        ``ENG_DROPPED``        RO      0            fill beats dropped for their tag
   0x23        ``ENG_STATUS``         RO      0            bits 3:0 trace-queue entries in use, searches in
                                                           slots A and B included; bit 4 slot A busy; bit 5
                                                           slot B busy
   ==========  =====================  ======  ===========  ===================================================

Counters wrap at 2^32. The outcome of requests that meet on one resource is
as follows.

.. table:: Order of meeting requests

   +--------------------------------------------+-----------------------------------------------------------------+
   | Requests                                   | Outcome                                                         |
   +============================================+=================================================================+
   | event-queue write and read, same macro     | the write goes first, the read one cycle later                  |
   +--------------------------------------------+-----------------------------------------------------------------+
   | trace-queue row write and compute read     | the write goes first, the lanes get one empty cycle             |
   +--------------------------------------------+-----------------------------------------------------------------+
   | slots A and B ready for the datapath       | one whole phase at a time, alternating when both are ready      |
   +--------------------------------------------+-----------------------------------------------------------------+
   | fine and coarse requests at the arbiter    | fine first, round robin within each class in the order that     |
   |                                            | the specification gives (section 7.1)                           |
   +--------------------------------------------+-----------------------------------------------------------------+
   | results from four engines                  | round robin at each spine stage, each engine's in its own order |
   +--------------------------------------------+-----------------------------------------------------------------+
   | credit and dispatch, one engine, one cycle | both take effect                                                |
   +--------------------------------------------+-----------------------------------------------------------------+
   | register access and core reset             | the access waits and is performed after the reset ends          |
   +--------------------------------------------+-----------------------------------------------------------------+
   | register reset and register access         | ``reg_ack`` cleared; free whether the access is performed       |
   +--------------------------------------------+-----------------------------------------------------------------+
   | weight write during a phase                | takes effect at once; write weights only while idle             |
   +--------------------------------------------+-----------------------------------------------------------------+
   | ``FE_THRESHOLD`` or ``FE_T0_FRACTION``     | free which events, and which segments of an event, take the     |
   | written while events are held              | new value; write them only while ``FE_LEVEL`` reads 0           |
   +--------------------------------------------+-----------------------------------------------------------------+

9 Event-queue room
==================

The front end holds each complete event in its queue from the edge at which
its beat 153 is accepted with ``event_last`` to the release of its words. A
malformed event holds no words, because its words are released at once
(specification, section 3). The words of a complete event are released as
follows:

* An event with searches is released in the cycle that follows the edge at
  which the last beat of its last search is accepted on ``trace_*``.
* An event without a hit segment is released when its preparation has found
  no hit, but never before the cycle that follows the release of the event
  ahead of it. The preparation time depends on the event and is not
  specified.

Events are therefore released in arrival order, at most one in a cycle.

At every rising edge of ``clk`` the front end sets ``event_ready`` for the
next cycle. Within an event, and while the rest of a malformed event is
discarded, ``event_ready`` stays high. Between events it is high when at
most 12 complete events (1,848 words) are held after the completion and the
release of the cycle that ends at that edge, so that the 154 words of a new
event are free. A completion and a release in the same cycle thus cancel.
With the queue full, a release in the cycle that follows edge k sets
``event_ready`` high at edge k+1, and the first beat of a new event can be
accepted at edge k+2. The following table gives ``event_ready`` after the
thirteenth event completes at edge k with 12 events held, for each cycle of
the release of the oldest.

.. table:: Completion of the thirteenth event

   ======================================  ==========================================
   Release of the oldest event             ``event_ready`` after edge k
   ======================================  ==========================================
   in the cycle that ends at edge k-1      high, 12 events held
   or earlier
   in the cycle that ends at edge k        high, 12 events held
   in the cycle that ends at edge k+n,     low for n cycles, high from edge k+n
   n of 1 or more
   ======================================  ==========================================

At the top the search transfer lies inside ``psa_locator``, so the cycle of a
release is not fixed by the top's ports. It follows the dispatch of the
searches to the engines (specification, section 5), and there only the order
of the releases and the decision above hold.

10 Memory clocks
================

Every SRAM is clocked only in the cycles in which it is read or written, by
a clock gate inside its wrapper that its own chip enable opens. Nothing at
the ports changes: a read or a write takes effect in the cycle of its
request, as before, and read data is valid in the cycle after the read. The
following table gives the enable of each group.

.. table:: SRAM clock enables

   ============================  ======  ============================================
   SRAMs                         Count   Clocked in a cycle with
   ============================  ======  ============================================
   event queue (front end)       8       a beat write to the macro or a granted read
   basis bank (engine)           2 x 8   a fill write to the macro's half of the row
                                         or a compute read of the bank
   trace queue (engine)          2       a row write or a compute read
   ============================  ======  ============================================

With ``test_mode`` high every gate is open, so each SRAM sees every edge of
``clk``, and its chip enable alone decides an access.

Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked concrete cases through it. A second review of the plan added the
cases R14 to R18. Each row gives the failing case, its severity, the fix that
the specification now holds, and the test or run that covers it. Bench runs are
named by their plusargs (test=NAME) as listed in the Verification document.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - MBIST starts at an arbitrary cycle while the RLS engine reads the seed
       table and the windows are written, so accesses land next to the BIST_EN
       change, and March data reach functional reads; March C- leaves zero
       seeds and coefficients behind.
     - serious
     - RLS engine, table loads, pair writes and write-backs halted and every
       functional MEN held at 0, with idle cycles around each BIST_EN change;
       afterwards the engine stays halted and the tables are marked invalid
       until software reloads them
     - test=mbist (MBIST from the TAP in mid-traffic, macro pins checked
       around each change, invalid flag and recovery); MBIST controller unit
       bench
   * - R2
     - A short fabric reset during a sample-side read lets the bridge take the
       old acknowledge for a new transfer; a sample reset just after the
       acknowledge rises shortens it to one sample cycle, which the fabric
       synchronizer can miss.
     - serious
     - each synchronized reset also resets the other half of the bridge; the
       transfer in flight ends with ERROR and may have taken effect, unless
       the bridge finishes it before that reset reaches the half that ends
       it, when it ends OKAY with the word read; the words that cross have
       no reset; no transfer starts until both halves are out of reset
     - test=resets (each reset alone at every cycle of a transfer, then an
       access in the first cycle after it; reads cut by a sample reset at
       each nanosecond of their last 60 ns); bridge unit bench
   * - R3
     - After a bias-step reload the engine still holds the old gain and
       writes it back over the new one; two reloads inside one round trip
       wrap a one-bit tag.
     - serious
     - pairs carry the working values and a 4-bit tag; on a new tag the
       engine loads them, resets the covariance and writes nothing back for
       that slot
     - test=reload
   * - R4
     - A re-enabled channel releases samples frozen in its gated pipeline and
       delay line, and trains the estimator with a stale pair.
     - serious
     - valid bits, pair flags and the working and coefficient registers on the
       ungated clock; valid bits cleared while disabled; outputs and pairs held
       until the pipeline and delay line refill
     - test=enable, at delays 0 and 15; channel unit bench
   * - R5
     - At one channel per partition, slots of channels 4 to 7 alias onto
       partitions 0 to 3 and give one channel two estimator states.
     - serious
     - eight slots are kept; slots of channels 4 to 7 stay idle at
       CHANNELS = 1
     - bench built at CHANNELS = 1 by a project script, outside sign-off
   * - R6
     - Table loads fire only on a change, so a rewrite of the row in use or a
       first write equal to the reset value loads nothing.
     - serious
     - every write of the delay-and-phase register or the bias step, a write
       to the row in use and a channel enable start a load
     - test=bringup (phase and bias step 0 after reset, rewrite of the rows
       in use)
   * - R7
     - Integer delay and coefficients switch on different samples, so a
       change across a whole-sample boundary filters some samples at the
       wrong delay.
     - minor
     - delay and phase in one register, applied with the new coefficient set
       on one sample; no pair written on that sample
     - test=bringup (delay and phase change on a pulse edge)
   * - R8
     - Register reads of a running history window or trace meet port-A writes
       on one address, a 64-bit trace entry read as two words tears, and a
       48-bit coefficient row written as two words can load half new.
     - minor
     - window and trace defined as readable only while frozen, with the
       outcome of an unfrozen read stated; rows wider than 32 bits written
       from a holding register in one SRAM cycle
     - test=frozen; test=registers (holding register)
   * - R9
     - The column beside a gain table placed mid-partition is 55.5 um wide
       but must carry at least 212 nets between the north ports and the
       southern datapath.
     - serious
     - bands redrawn: gain table at the south edge facing the datapath;
       the narrowest column, beside the history windows, held under 60% of
       its Metal2 and Metal4 tracks
     - the floorplan script's crossing-net count; the placed trial's
       congestion map
   * - R10
     - Macros facing the backs of other macros left too little height for the
       pin channels and their DOUT flip-flop rows.
     - serious
     - every macro faces a logic band with its pin edge
     - the floorplan check's orientation and pin-side rules; the placed trial
   * - R11
     - Scan-out launched from the last partition's lockup latch misses its
       16 ns output budget at the slow corner.
     - serious
     - every chain ends in a top segment of rising-edge flip-flops near the
       scan pins
     - scan_shift timing at the slow corner; the chain-definition check
   * - R12
     - The IR-drop split had no path for current from the north taps to the
       south of the die in the top's own metal.
     - serious (estimated current)
     - top straps cross every partition stripe at most 100 um apart with
       vias at each crossing, and carry current to the south end; strap sizes
       derived from the peak current
     - drop analysis at both levels on the placed trial
   * - R13
     - Chains enter u_part0 without a lockup latch, and the partition's later
       clock makes shift hold fail at the fast corner.
     - minor
     - a lockup latch before u_part0
     - scan_shift hold at the fast corner; the chain-definition check
   * - R14
     - A write-back accepted during a bias-step reload, before the working
       values change, writes the old step's gain into the new step's row.
     - serious
     - write-backs of a channel are dropped from the reload request until its
       working values change; an accepted write-back writes the row that was
       current when it was accepted
     - test=reload (write-back one cycle after a bias-step write); partition
       unit bench
   * - R15
     - Sixteen reloads with no overlap pairs between them wrap the 4-bit tag,
       so the engine sees an equal tag and keeps a stale estimate.
     - serious
     - a reload flag per channel, set by every change of the working values,
       sent with each pair and cleared only when a fresh pair carries it; the
       engine keeps the reload (reload_pending) until it writes the channel's
       load, so an update abandoned by a stop does not lose it
     - test=reload (sixteen reloads with no pairs; sixteen WORK writes and an
       abandoned slot)
   * - R16
     - With a constant overlap level only one direction of the covariance is
       excited, and the other grows by the forgetting factor until it
       overflows.
     - serious
     - a bound on the diagonal terms: an update that would exceed it leaves
       out the division by the forgetting factor
     - test=covariance; RLS unit bench
   * - R17
     - A sample reset that lands during a table write can corrupt a row of
       the coefficient, gain or seed table, while software keeps using them.
     - serious
     - every sample reset sets the tables-invalid status and keeps the RLS
       engine halted until software marks the tables valid
     - test=resets (status after each sample reset)
   * - R18
     - The effect of a gap in one ADC valid on alignment and mrg_valid was
       undefined.
     - minor
     - the delay line shifts every cycle with a valid bit per entry; output
       and pair only when the HG sample and all four LG taps are valid
     - test=bringup (gaps in each stream); channel unit bench

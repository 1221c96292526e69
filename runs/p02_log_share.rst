p02: writes that share the log port during a harvest
====================================================

The latency run's sweep phases keep every write within 9 cycles at 12 and 16 banks, among them three
streams 4 cycles apart whose records take three quarters of the log port. Those phases fix their ports
and banks. We ran the same kinds of writes with the ports, banks and edges drawn from a seed, to find the
share of the log port up to which writes that make records keep 9 cycles in every draw. The result is
the share that the interface specification (Acknowledge) now gives: at most eight such writes in any 12
consecutive cycles over all banks.

The runs are ``make bench-log-share`` (cases in ``tests/cases/log_share_runs.txt``, 200 seeds each) at
67d19b3, on the RTL of release 1.5 (dde3adf), at 12 banks and with ``LOG_SHARE_BANKS=16``. Both took
11.5 minutes together on 7 threads beside a sign-off run, and both ended with ``log share: PASS``.

What the draws show
-------------------

::

   NUM_BANKS 12, seeds 1 to 200
   class      case                                                               writes  over 9 runs over worst
   within     +test=share_random +window=12 +limit=8 +percent=100 +length=1000   134400       0         0     9
   within     +test=share_random +window=12 +limit=8 +percent=70 +length=1000    133812       0         0     9
   within     +test=share_random +window=12 +limit=8 +percent=30 +length=1000 +port_spacing=2   132065       0         0     9
   within     +test=share_random +window=6 +limit=4 +percent=90                   53600       0         0     9
   within     +test=share_random +window=3 +limit=2 +percent=90                   53598       0         0     9
   within     +test=share +streams=8 +spacing=12                                  38400       0         0     8
   within     +test=share +streams=4 +spacing=6                                   19200       0         0     9
   beyond     +test=share +streams=6 +spacing=9                                   28800       0         0     9
   beyond     +test=share +streams=5 +spacing=7                                   24000       0         0     9
   beyond     +test=share +streams=8 +spacing=11                                  38400       0         0     9
   beyond     +test=share +streams=6 +spacing=8                                   28800       0         0     9
   beyond     +test=share +streams=3 +spacing=4                                   14400      60        28    10
   beyond     +test=share +streams=4 +spacing=5                                   19200     992       187    12
   beyond     +test=share_random +window=24 +limit=16 +percent=90                 54400      52        43    15
   beyond     +test=share_random +window=4 +limit=3 +percent=90                   60000      22        16    10
   contended  +test=share +streams=1 +spacing=3                                    4800     200       200    10
   contended  +test=share +streams=2 +spacing=3                                    9600     735       200    12
   contended  +test=share_random +window=12 +limit=8 +percent=30 +length=1000 +port_spacing=1   132307     225       130    11
   log share: PASS

At 16 banks the same cases gave the same picture: every ``within`` case at most 9 (565,085 writes), three
streams 4 apart 10 in 10 runs (20 writes), four streams 5 apart 12 in 198 runs, 16 in 24 cycles up to
16, 3 in 4 cycles 10 in 11 runs, the contended streams 10 and 12, and ports writing in consecutive
cycles 10 in 122 runs.

Two thirds of the port is met in every draw as long as no burst is larger than eight writes. Three
quarters is not met: three streams 4 cycles apart took 10 cycles in 28 of 200 draws at 12 banks and in
10 at 16, although six streams 8 cycles apart, also three quarters, stayed within 9. The random draws
with up to 16 writes in 24 cycles have the same average share as the rule but larger bursts, and they
took up to 15 and 16 cycles. Two streams 3 cycles apart on two banks are contended in each bank, and they
took 12 cycles where one such stream takes 10.

With ports free to write in consecutive cycles, 225 writes took 10 or 11 cycles at 12 banks. We ran the
same 200 seeds in a build that printed every write with its latency (not kept), and each of the 225 had
a write of its own port accepted one cycle before (28) or after (197) it. In seed 58, ``dma2`` wrote to
banks 4, 3, 9 and 8 at four consecutive edges, and only the write to bank 3, which met a sweep step,
took 11 cycles. Its acknowledge then reached the port with those of the next writes, which the interface
specification counts as contended. With every port writing at most every 2 cycles no write took more
than 9.

One draw traced
---------------

Seed 100 at 12 banks draws ``dma0`` to bank 1, ``mesh0`` to bank 5 and ``dma3`` to bank 0, and the writes
of ``mesh0`` to sets 239 and 238 took 10 cycles. A build that printed bank 5's record signals at every
edge (not kept) shows the bank getting a flush grant about every 4 cycles, the rate at which its writes
make records:

::

   W 939 fifo 0 issue L0 S0 wb 0 stage 1 | lrec 10 rp 1 free 0 | srec 1 ahead 6 | urg 1 taken 1 sel_sweep 0
   W 940 fifo 0 issue L0 S0 wb 1 stage 0 | lrec 01 rp 0 free 1 | srec 1 ahead 7 | urg 1 taken 0 sel_sweep 1
   W 943 fifo 0 issue L0 S0 wb 0 stage 1 | lrec 01 rp 0 free 0 | srec 1 ahead 7 | urg 1 taken 1 sel_sweep 1
   W 944 fifo 0 issue L0 S0 wb 1 stage 0 | lrec 11 rp 0 free 0 | srec 0 ahead 0 | urg 1 taken 0 sel_sweep 0
   W 946 fifo 1 issue L0 S0 wb 0 stage 0 | lrec 11 rp 0 free 0 | srec 0 ahead 0 | urg 1 taken 0 sel_sweep 0
   W 947 fifo 1 issue L0 S0 wb 0 stage 0 | lrec 11 rp 0 free 0 | srec 0 ahead 0 | urg 1 taken 1 sel_sweep 0
   W 948 fifo 1 issue L1 S0 wb 0 stage 0 | lrec 10 rp 1 free 1 | srec 0 ahead 0 | urg 1 taken 0 sel_sweep 0
   W 949 fifo 0 issue L0 S1 wb 0 stage 1 | lrec 10 rp 1 free 0 | srec 0 ahead 0 | urg 1 taken 0 sel_sweep 0

The count of lookup records taken ahead of the sweep record reached seven at 940 with one lookup record
waiting, so the grant at 943 took the sweep record. The next write's record then filled the second entry,
and the write to set 239, in the FIFO from 946, could not read until the grant at 947 freed an entry.
The sweep read that had been held off four times went next, at 949, and the write to set 238 waited for
it. With the records at three quarters of the port, the writing
banks' own sweep records and the eighth grant of the banks that only sweep leave almost no slack, and
the outcome depends on where the round-robin pointers stand.

Checks of the check
-------------------

- ``tests/cases/log_share_too_many.txt`` puts three streams 4 cycles apart in the class ``within``. With
  20 seeds the run fails: ``FAIL .../1_12.log: 2 writes over 9 cycles, worst 10`` and ``log share: FAIL,
  1 problems``.
- The table script read with one seed more than the runs made lists every missing log and fails, and a
  log with its result line removed fails with ``no result``.

Not done
--------

The draws cover copy-on-touch writes during a harvest only. Evictions make the same kind of record and
were not drawn, and neither were writes that make records with no harvest running, which leaves the port
to the lookup records alone. Writes of one port in consecutive cycles were drawn only as the contended
case, and no draw mixed record-making writes with streams 3 cycles apart. The probe runs outside CI. The
two trace builds were scratch copies and are not kept.

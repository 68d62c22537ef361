function-971e2ba: the top's function checks with the full return buffer check
=============================================================================

``signoff run signoff/colugo_fib.toml -j 6 --only lock,design,bench,coverage,mutants,goals --out
build/signoff/function-top-24`` at commit 971e2ba, 22:47 to 23:28 UTC beside a drc run at eight threads. It ended::

    SIGNOFF PARTIAL colugo_fib (not signed off): 6 passed

signoff-top-11 had drawn a mutant that the bench did not catch (``in_valid`` stuck at 1 in the clock-gate enable of
entry 3 of the response concentrator's return buffer 2). It differs from the RTL only when that buffer is full with
entry 3 unread and its input idle, since the entry then takes the bank's idle result (hit 0 with the tag of the
entry before it). The existing held-buffer check reached that state by chance at one seed. The new check in the
workload run fills the buffer from each position of its write pointer; the command's same draw now reads::

    15,all,caught,test=workload,"rtl/top/fib_return_buffer.sv:42: u_response_concentrator.g_buffer[2].u_buffer.in_valid
    stuck at 1 in 'in_valid && write_pointer == POINTER_W'(i)', ..."

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-11
     - function-971e2ba
   * - bench runs
     - 16 of 16
     - 16 of 16
   * - lookups per cycle (workload), unloaded latency
     - 1.901, 23 cycles
     - 1.901, 23 cycles
   * - lines, branches
     - 98.9%, 97.9%
     - 98.9%, 97.9%
   * - mutants, control mutants
     - 96.7% (29 of 30), 100%
     - 100% (30 of 30), 100%
   * - bench time, summed over its runs
     - 41 s
     - 56 s, under load

The bench's time stays over the 40 s that the command asks for (a note, not a failure): 37.3 s in a quiet scratch run
of the same bench, 56 s here beside drc.

Runs
====

One row per flow run that decided something. WNS, TNS and hold are the
flow's own figures at the SS corner (hold at the worse of SS and FF) in ps,
overflow is the global router's, DRC is the detailed router's count, and
area is the standard-cell area in um2.

===  =========================  ================  ====  ========  ====  ========  ===  ======  ============================================
Run  Record                     Stage reached     WNS   TNS       Hold  Overflow  DRC  Area    Outcome
===  =========================  ================  ====  ========  ====  ========  ===  ======  ============================================
1    :doc:`synth_first`         synthesis         -28   -420      n/a   n/a       n/a  37,193  332,144 cells, over the size limit
2    :doc:`synth_first`         synthesis         -271  -144,664  n/a   n/a       n/a  27,105  full-adder map, slower and still too large
3    :doc:`place_global_first`  global placement  n/a   n/a       n/a   n/a       n/a  n/a     timing-driven placement stopped after 43 min
4    :doc:`place_global_first`  global placement  n/a   n/a       n/a   n/a       n/a  39,306  routability only, 10 min, checks pass
5    :doc:`scan_sim_first`      global placement  n/a   n/a       n/a   n/a       n/a  39,306  shift fails, second driver on scan_out
===  =========================  ================  ====  ========  ====  ========  ===  ======  ============================================

WNS and TNS of runs 1 and 2 are from the synthesized netlist timed without
wires. Runs 3 to 5 took the 333,084-cell netlist of the stock ORFS scripts.
The checks on the database of run 4, and their failure on a damaged copy,
are in :doc:`check_floorplan_first`.

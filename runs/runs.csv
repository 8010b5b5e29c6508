run,commit or state,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
synth-1,a23f271 + unit RTL of 01:10 (MATCH_UNITS 8),synthesis,,,,,,19398,"92,815 cells, 18,154 flops, 179 clock gates, 4 macros; sets MATCH_UNITS to 4"
place-1,86559de (MATCH_UNITS 8),detailed placement,-56.4,-11394,-17.4,,,21035,"func at the slow corner, ideal clocks; worst paths fe_first and fe_row[0] fan-out and solver read selects"
grt-1,86559de (MATCH_UNITS 8),global route (trial),,,,14172,,,"before the clock tree; M4 8,071, M6 3,258, M2 2,119, around row buffer 0"

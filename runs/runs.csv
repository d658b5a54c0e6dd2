run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,placed cells,utilization
01_first_full_size,2026-12-24,1b26ea0 (RTL uncommitted 2d622a1a8b5f),placement,-121.8,-12073,6.5,0.0997,,20835,136518,68.5
02_placed_by_unit,2026-12-24,17e5d2f (RTL uncommitted d52a2c7f9688),placement,-129.9,-11147,6.5,0.0986,,20452,130530,67.8

run,level,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
001,cfe_part,synth,11701,2108.6,,,,not run,not run,not run,001-first-synthesis.rst
001,cfe_top,synth,49831,7357.4,,,,not run,not run,not run,001-first-synthesis.rst
002,cfe_part,synth,13376,2518.3,,,,not run,not run,not run,002-floorplan.rst
003,cfe_part,place,13530,2963.6,58.7,0.0,0.0,not run,not run,not run,003-first-placement.rst
003,cfe_top,place,70558,10810.7,20.2,-100.9,-1525.8,not run,150775,not run,003-first-placement.rst
004,cfe_top,place,69630,10673.6,16.4,0.0,0.0,not run,489,not run,004-top-strip-and-bank-array.rst
005,cfe_top,place,70885,10846.3,17.3,-887.0,-16540.7,not run,44455,not run,005-placement-regions.rst
006,cfe_part,final,18284,3322.4,65.8,0.0,0.0,-18.8,0,0,006-partition-first-full-run.rst
007,cfe_top,final,95381,12908.8,30.5,-115.9,-3484.2,-234.8,101,0,007-top-first-full-run.rst
009,cfe_top,final,97347,13089.3,30.9,-117.4,-3291.5,-185.1,285,0,009-top-port-buffers.rst
010,cfe_part,final,15240,3128.4,62.0,0.0,0.0,-16.0,0,0,010-hold-buffers.rst
011,cfe_part,final,,,,0.0,0.0,7.7,0,0,011-shift-clock-branches.rst
011,cfe_top,final,89907,12666.5,,0.0,0.0,-46.9,142,0,011-shift-clock-branches.rst
012,cfe_part,final,16301,3219.5,,0.0,0.0,0.0,0,0,012-shift-taps-and-control-trees.rst
012,cfe_top,final,87155,12492.4,,80.9,0.0,-6.7,,0,012-shift-taps-and-control-trees.rst
013,cfe_part,signoff,12770,3147.4,,40.9,0.0,9.8,0,0,013-first-release-run.rst
013,cfe_top,signoff,,,,0.0,0.0,-7.8,,not run,013-first-release-run.rst
014,cfe_top,final,98862,13224.3,31.2,-130.0,-3191.8,not run,313,0,014-top-power-grid.rst
015,cfe_part,signoff,15083,3147.4,62.4,40.9,0.0,9.8,0,0,015-release-run.rst
015,cfe_top,signoff,86126,12403.3,29.3,38.9,0.0,-5.2,,0,015-release-run.rst
016,cfe_part,timing,,,,37.2,0.0,9.8,0,,016-views-in-both-modes-and-eco.rst
016,cfe_top,timing,,,,,0.0,1.5,0,,016-views-in-both-modes-and-eco.rst
017,cfe_part,signoff,15228,3162.9,62.7,37.2,0.0,9.8,0,0,017-signed-off-run.rst
017,cfe_top,signoff,85836,12394.7,29.3,29.0,0.0,2.4,0,0,017-signed-off-run.rst
018,cfe_part,signoff,15137,3145.3,62.3,35.9,0.0,9.8,0,0,018-release-1.1.rst
018,cfe_top,signoff,87222,12509.0,29.5,50.9,0.0,9.1,0,0,018-release-1.1.rst
019,cfe_part,signoff,15137,3145.3,62.3,35.9,0.0,9.8,0,0,019-release-1.2.rst
019,cfe_top_eco,signoff,87223,12509.1,29.5,51.7,0.0,9.1,0,0,019-release-1.2.rst
020,cfe_part,signoff,15708,3194.6,63.3,42.0,0.0,8.5,0,0,020-release-1.3-first-try.rst
020,cfe_top,signoff,84453,12304.1,29.1,46.6,0.0,12.3,0,0,020-release-1.3-first-try.rst
021,cfe_part,signoff,15708,3194.6,63.3,42.0,0.0,8.5,0,0,021-release-1.3.rst
021,cfe_top,signoff,84453,12304.1,29.1,46.6,0.0,12.3,0,0,021-release-1.3.rst
022,cfe_part,final,,,,-3.7,,,,,022-release-1.4-first-layout.rst
023,cfe_part,signoff,17687,3690.9,73.1,33.2,0.0,9.7,0,0,023-release-1.4-first-signoff.rst
023,cfe_top,signoff,,,,69.6,0.0,-1.0,0,,023-release-1.4-first-signoff.rst
024,cfe_part,signoff,17678,,73.1,41.2,0.0,8.8,0,0,024-release-1.4.rst
024,cfe_top,signoff,83113,,28.9,15.7,0.0,15.6,0,0,024-release-1.4.rst
025,cfe_part,signoff,,3194.7,63.3,29.8,0.0,8.3,0,0,025-release-1.5-first-signoff.rst
025,cfe_top,signoff,,12359,,36.3,0.0,15.3,0,0,025-release-1.5-first-signoff.rst
026,cfe_part,signoff,16120,3204.4,63.5,26.8,0.0,8.6,0,0,026-release-1.5.rst
026,cfe_top,signoff,86665,12493.4,29.5,52.1,0.0,14.5,0,0,026-release-1.5.rst

run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),commit
001,frl_lane,cts,0 (worst +198),0,+7.1,,,3350 + 102 hold,uncommitted
002,frl_lane,cts,0 (worst +196),0,+7.1,,,3347 + 100 hold,uncommitted
003,frl_lane,place (DPL-0036),,,,,,,39b80fc
004,frl_lane,cts,0 (worst +195),0,+7.8,,,3354 + 83 hold,71fdf5f
005,frl_lane,finish (PSM-0069 on VSS),0 (worst +184),0,+4.8 func / -84.1 shift,0,0,3474,d76985b
006,frl_lane,finish,0 (worst +197),0,+3.6 func / -11.8 shift,0,0,3484,591cf95
007,frl_lane,eco round 1 (finish),0 (worst +196),0,+7.4,0,0,3486,f992388
008,frl_lane,eco round 2 (finish),0 (worst +194),0,+6.6 (sign-off -0.07 shift FF),0,"0 router, 10,735 at sign-off",3486,ca2bec2
010,frlrx,cts (hold repair stopped),-439 func SS,,-320 SS / -350 FF func; -208 FF shift,,,4160 before the tree,6d898c3
012,frlrx,place,+187 func SS (placement estimate),0,-15 func FF (placement),0 (scratch global route),,4160,700c273
011,frlrx,grt (detailed route not started),-451,-1387,-345 (4293 endpoints),0,,4734 cells + 5618 SRAM (48.4%),cf9fe95
009,frl_lane,eco (finish),0 (worst +202),0,-3.1 shift FF (sign-off -3.1),0,0,3465,af97817
013,frl_lane,eco (finish; sign-off whole),0 (worst +146),0,+2.5 shift FF (sign-off),0,0,3440,2b4e79f
014,frlrx,cts (four attempts stopped at hold repair),,,"992 / 3,276 func SS / FF misses before repair",,,,ed39f56
015,frlrx,route (detailed route not finished at the record),-308 (grt),-1422 (grt),-119 on 1260 endpoints (grt),0,"8 (M6 spacing), route not ended",5439 cells + 5618 SRAM (51.7%),2e4b3a5
016,frlrx,finish (sign-off whole; no ECO),-227 (sign-off func SS),"-3926 (sign-off func SS, 51 endpoints)",-228 shift SS (sign-off; 723 endpoints at FF),0,"8 (M6 spacing, partition pins); deck passes (154 of 768 windows)",5439 cells + 5618 SRAM (51.7%),3b9bf5e + 95047ef finish
017,frlrx,grt (route stopped),-282 (grt),-754 (grt),"-36 func / -45 shift FF on 223 / 7 endpoints (grt, sign-off constraints, estimate)",0,,4894 cells + 5618 SRAM,b564c2f
018,frlrx,cts (stopped; scan_clk trunk withdrawn),,,"4,471 + 2,733 hold buffers inserted",,,,uncommitted
019,frlrx,finish (no sign-off; no ECO),+83.7 (flow final report SS),0,"-58.3 SS / -53.7 FF on 132 / 169 endpoints (flow final report)",0,"8 (M6 spacing, partition pins)",5093 cells + 5618 SRAM (50.0%),af17696
020,frl_lane,finish (ECO stopped),+180.5 (flow final report SS),0,"+0.4 FF (flow final report, before ECO)",0,0,3443 (53.2%),24212cb
021,frl_lane,eco and views (sign-off layout timing checks only),+182.8 (ECO session func SS),0,"+6.5 shift FF (sign-off slack check; -9.1 before the ECO)",0,0,"2,922 um2 of cells, of which 106 um2 hold buffers (3.6%)",97773c4
022,frlrx,finish (ECO stopped in its first session),+64.5 (flow final report SS before ECO),0,"-60.1 shift FF on 183 endpoints before ECO (ECO session, sign-off constraints)",0,0,"5183 cells + 5618 SRAM (50.5%)",916c196
023,frl_lane,eco with last route; whole sign-off SIGNOFF PASS,+180.3 (sign-off func SS),0,"+6.7 shift FF (sign-off)",0,0,"2,922 um2 of cells, of which 106 um2 hold buffers (3.6%); 53.4%",b329bac (not landed; files in 269be63 to 6f5477a)
024,frlrx,eco (12 sessions; last route stopped on DRT-1231); whole sign-off SIGNOFF FAIL (drc; routing and clocks open),+26.1 (sign-off func SS),0,"+1.3 FF func and shift (sign-off)",0,"137 routing markers (corner spacing); 115 DRC (M2.S.6, M3.S.6)","5,092 um2 of cells, of which 504 um2 hold buffers (9.90%); 50.9%",f7c55ee (not landed; files in 269be63 to 6f5477a)
025,frl_lane,"from an empty build folder: route, ECO with last route, views; whole sign-off SIGNOFF PASS",+149.1 (sign-off func SS),0,"+8.5 FF func and shift (sign-off)",0,0,"2,928 um2 of cells, of which 112 um2 hold buffers (3.82%); 53.5%",b2b4e2f (stages from 2184252)
026,frlrx,"tree with a scan_clk spine, route (0 markers), ECO of 14 sessions with last route (0 markers); whole sign-off SIGNOFF PASS; flat timing misses shift hold, func hold at FF and core_clk skew",+36.5 (sign-off func SS),0,"+1.2 FF func and shift (sign-off); -59.5 shift FF (flat timing)",0,0,"5,041 um2 of cells, of which 446 um2 hold buffers (8.85%); 50.7%",3d6e1d1 (stages from 79876a4)
027,frl_lane and frlrx,"trial: partition with a buffered scan_clk pin balanced in shift, route, ECO with last route, views; top with leaf balance to route without ECO; partition timing checks pass",+187.9 (partition sign-off timing func SS),0,"+6.0 FF shift (partition sign-off timing); -60.2 shift FF (flat timing, top before an ECO)",0,0,"partition 2,928 um2 of cells, hold buffers 3.82%",2a94545 and e4e5d25
028,frl_lane and frlrx,"partition: ECO with hold kept between its trees, last route (0 markers), views; whole sign-off SIGNOFF PASS. Top: tree stage, route (0 markers), three alignment sessions and the ECO's repair sessions; last route, flat timing on the final database and whole sign-off not yet run",+187.8 (partition sign-off func SS),0,"+7.5 FF (partition sign-off); top's ECO database before its last route by flat timing with the top's parasitics first: shift -8.1 FF, func +1.6 FF",0,0,"partition 2,934 um2 of cells, of which 112 um2 hold buffers (3.81%); 53.6%",d33ea44 (partition sign-off)
029,frl_lane and frlrx,"make signoff from an empty build folder: both levels to GDS with every ECO; partition SIGNOFF PASS; top SIGNOFF FAIL (hold -0.3 ps FF on one endpoint, 2 corner-spacing markers); flat timing misses core_clk skew, func setup at SS from scan_in[3], func hold -0.3 ps FF; shift hold passes",+23.4 (top sign-off func SS); +188.0 (partition),0,-0.3 FF func (top sign-off and flat); shift +0.1 FF (flat),0,"2 (top, corner spacing)","top 5,039 um2 of cells, hold buffers 7.19%; partition 2,931 um2, hold buffers 3.82%",49cb724
030,frl_lane and frlrx,"make signoff from an empty build folder with the core_clk band session: both levels to GDS with every ECO; partition and top SIGNOFF PASS (recorded in runs/signoff.csv); flat timing passes core_clk skew (76.7 ps at SS), insertion, func setup and hold, and misses shift hold at FF by 0.8 ps in u_lane0",+86.9 (top sign-off func SS); +188.0 (partition),0,"+3.5 FF (top sign-off); +7.5 (partition); shift -0.8 FF (flat)",0,0,"top 5,050 um2 of cells, hold buffers 7.40%; partition 2,931 um2, hold buffers 3.82%",a510f68
031,frl_lane and frlrx,"make signoff from an empty build folder with the scan_clk alignment after the last route: both levels to GDS with every ECO; partition SIGNOFF PASS; top SIGNOFF FAIL on hold in shift at FF (-3.7 ps, lane inputs into u_lane1, whose port the alignment put 9 ps past its aim); flat timing passes every figure",+84.6 (top sign-off func SS); +188.0 (partition),0,"-3.7 FF shift (top sign-off); flat +5.8 FF shift, +1.6 FF func",0,0,"top 5,062 um2 of cells, hold buffers 7.62%; partition 2,931 um2, hold buffers 3.82%",094c315
032,frlrx,"make signoff on run 031's build with shift sessions after the last alignment (ECO resumed from that session): partition SIGNOFF PASS; top SIGNOFF FAIL on one M2 corner-spacing marker (routing and drc), every other check passes; flat timing passes every figure",+84.6 (top sign-off func SS); +188.0 (partition),0,"+3.2 FF func (top sign-off); flat +6.2 FF shift, +3.2 FF func",0,"1 (top, M2 corner spacing)","top 5,068 um2 of cells, hold buffers 7.72%; partition 2,931 um2, hold buffers 3.82%",fa0a5d7
033,frlrx,"trials on run 032's top in a flow variant of their own: held nets near a session's changes routed as plain nets (245 router markers, stopped, not kept); one plain route of the whole top, passes 0 and 1 only (646 router markers on clock nets with the non-default rule, none read by sign-off; one net routed again); sign-off on it: routing and drc fail only on their pending rows, slack 36 of 36 items, run stopped before its report",not kept,not kept,not kept,0,"0 (sign-off's routing and drc, beside the open rows)",not kept,6b823c4 (flow as 6b823c4 with its scripts unchanged)
034,frl_lane and frlrx,"make signoff on run 032's build with the closing route: partition SIGNOFF PASS; top ECO ended (closing route 646 router markers, 44.2 min; hold sessions after it changed nothing); the top's sign-off ran but its report was lost when the machine was replaced, so the run gives no verdict",lost,lost,lost,0,lost,lost,6b823c4
035,frl_lane and frlrx,"make signoff from an empty build folder on 6b823c4 beside run 034: partition to its ECO's last route, the top into its stages; ended when the machine was replaced, no verdict",none,none,none,none,none,none,6b823c4
036,frl_lane and frlrx,"make signoff from an empty build folder with the closing route: both levels to GDS with every ECO; partition SIGNOFF PASS; top SIGNOFF FAIL only on the open rows frlrx:routing and frlrx:drc, under which nothing fails (no marker); flat timing and the project's scripts pass",+88.0 (top sign-off func SS); +188.0 (partition),0,"+3.2 FF func (top sign-off); flat +6.2 FF shift, +3.2 FF func",0,0,"top 5,067.5 um2 of cells, hold buffers 7.72%; partition 2,931 um2, hold buffers 3.82%",6dc6802
037,frl_lane and frlrx,"make signoff on run 036's build with the open rows removed (every stage and ECO session taken by checksum; final report, GDS, both whole sign-off runs and the project's scripts again): SIGNOFF PASS at both levels (partition 27 checks, top 28), project's scripts pass; the design is signed off",+88.0 (top sign-off func SS); +188.0 (partition),0,"+3.2 FF func (top sign-off); +7.5 (partition); flat +6.2 FF shift, +3.2 FF func",0,0,"top 5,067.5 um2 of cells, hold buffers 7.72%; partition 2,931 um2, hold buffers 3.82%",be93146
038,frl_lane and frlrx,"make handoff on run 036's final databases from an empty build/handoff/: 23 files and manifest in 5.5 min; both modes' constraints read back with the sources' figures at every corner; the top's GDS holds the partition's layout",n/a,n/a,n/a,n/a,n/a,n/a,be93146 (with runs/signoff.csv rewritten by the sign-off record)
039,frl_lane and frlrx,"make signoff from an empty build folder on the mended RTL, started on 5481c8c (the clone moved to a301fd9, c634be8, e49f3ae and 5a816da during the run, the last two changing the top's func constraints during its ECO), 301.6 min: partition SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks), flat timing and the project's scripts pass except the top's floorplan check (utilization 53.5%, limit 52%); the top's ECO had read four cfg_clk lockup hops into pixel scan inputs failing setup by 344.7 ps in func until the constraints bounded them",+45.3 (top sign-off func SS); +146.8 (partition),0,+4.0 (top sign-off); +5.7 (partition); flat +4.0 SS func,0,0,"top 5,650.1 um2 of cells, hold buffers 9.03%; partition 2,933.4 um2, hold buffers 3.54%",5481c8c to 5a816da
040,frl_lane and frlrx,"make signoff on b9cf55c (top east region 3.24 um wider) in run 039's build folder, partition stages taken by checksum, 09:05 to 13:45: partition SIGNOFF PASS (28 checks); top utilization 51.2% passes, but top SIGNOFF FAIL on the locked die-area goal (75,469 um2, at most 75,000) and on M2/M3 shorts in port 0's SRAM strip (routing, lvs); widening reverted",+57.1 (top sign-off func SS); +146.8 (partition),0,+4.4 (top sign-off); +5.7 (partition),0,"33 markers (sign-off routing), 8 of them shorts","top 5,664.3 um2 of cells (sign-off); partition 2,933.4 um2",b9cf55c
041,frlrx,"trials to the hold repair after the tree (make frlrx-cts) in clones of 3c05dde with run 040's partition views: the tree as built held 750 BUFx24 clock buffers, 634 dummy loads and 6,480 BUFx2 hold buffers; a BUFx12 tree without dummy loads and HB delay cells for the repair took the cells from 5,802.4 to 5,427.2 um2 with the tree's arrivals no wider and no hold miss left (commit 1b369ce)",n/a,n/a,"+8.6 func FF, +10.0 shift FF (flow, after the repair)",n/a,n/a,"top 5,427.2 um2 of cells after the tree, 2,937 hold buffers (300.5 um2)",3c05dde (trial flow files)
042,frl_lane and frlrx,"make signoff on 1b369ce (the sixth mend and run 041's tree changes) in run 040's build folder, partition stages taken by checksum, 17:08 to 21:02: partition SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks); top utilization 51.9% passes; flat timing fails hold in shift at FF at vid1_de (-3.9 ps), so make signoff failed on that check alone",+2.8 (top sign-off func SS); +146.8 (partition),0,+4.7 (top sign-off); +5.7 (partition); flat -3.9 shift FF,0,0,"top 5,305.5 um2 of cells (sign-off), 5,498 um2 with taps, hold buffers 7.10%; partition 2,933.4 um2",1b369ce
043,frl_lane and frlrx,"make signoff on d6368f3 from an empty build folder in a new clone, 22:50 to 03:24: partition SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks); top utilization 51.9% passes; flat timing reads the gated registers in shift and every output at +7.3 ps or more at FF, but misses hold at FF by 0.9 ps in both modes from lane_reg_req_q[3] into u_lane3, so make signoff failed on that check alone; make handoff wrote 23 files from these databases",+0.6 (top sign-off func SS); +146.8 (partition),0,+5.3 (top sign-off); +5.7 (partition); flat -0.9 func and shift FF,0,0,"top 5,306.6 um2 of cells (sign-off), 5,499 um2 with taps, hold buffers 7.09%; partition 2,933.4 um2",d6368f3
044,frl_lane and frlrx,"make signoff from an empty build folder in a new clone on 1a19be2 (seventh mend, ECO margin at the partitions' inputs), moved to 897d4b5 (bench only) before any step read its changes, 00:55 to 05:45: partition SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks, setup +43.4 ps, hold +3.7 ps); the top's first ECO full route routed at its third attempt after two DRT-1231 stops; make signoff failed on the top's floorplan check (60 hold buffers of the partition-input margin in the port-buffer strip) and on flat timing's cfg_clk insertion (431.4 ps at SS, limit 420); flat hold passes everywhere (+3.7 ps func FF)",+43.4 (top sign-off); +33.5 (flat func SS); +146.8 (partition),0,+3.7 (top sign-off); +3.7 (flat func FF); +5.7 (partition),0,0,"top 5,460 um2 of cells with taps (51.8%), hold buffers 6.28%; partition 2,933.4 um2",897d4b5

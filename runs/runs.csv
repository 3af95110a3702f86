run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
01,2026-12-25,9c47379,rudp_link,route,0.184,0.000,0.075,,0,,SRAM clock pins on register leaves; sign-off slack and clocks only; SRAMs within 0.055 ns of the register mean (were up to 1.35 ns early)
02,2026-12-25,2bc8406,rudp_link,eco,0.301,0.000,0.071,,0,,flow timing now on the routed extraction; without it the ECO stage saw 0.651 setup and -0.470 hold on no wires
03,2026-12-25,ef1fe21,rudp_link,gds,0.301,0.000,0.071,,0,,GDS fill by squares of 4 2 and 1 um; Metal2 and Metal3 from 25.3 and 28.5% to 35.5 and 35.8% of the die (script estimate)
04,2026-12-25,872611e,rudp_link,final,0.371,0.000,0.092,,0,379551,utilization 54.53 to 52.87% and decap 4.76 to 5.20%; die 1540 x 718.20 um (was 703.08)
05,2026-12-25,2ec2fb9,rudp_top,global_route,-0.401,-0.600,,1,,,outline 1708.80 x 3277.26 um at 54% from measured growth; strip 168.8 um and passage 129.8 um; one gcell edge one track over the adjusted capacity in the band and none in the strip (was 104 with 73 in the strip; 852 overflowing at the first 54% outline)
06,2026-12-25,2ec2fb9,rudp_top,global_place,0.572,0.000,,,,,link port flops ahead of their partition's chains: chains 0-15 at 104+870/871 flops and 16-18 at 589 (were 1115); chain 19 reg_clk 87
07,2026-12-25,2ec2fb9,rudp_top,final,0.134,0.000,0.034,0,0,414356,IR estimate VDD 2.64% VSS 1.98% against 0.64% with TopMetal2 14 um lines 5 um apart on 42 um (was 10 um on 60 um); TopMetal2 spacing check 0 violations
08,2026-12-25,2ec2fb9,rudp_top,final,0.011,0.000,0.077,0,0,414356,sign-off slack and crossings pass; electrical fails port_buffers on 140 link ports and one more; utilization 53.55% decap 5.11% spares 1.12% within 141.4 um
05,2026-12-25,872611e,rudp_link,signoff,0.521,0.000,0.066,,57,379551,first whole run SIGNOFF FAIL; drc (Metal1 density 34.34% and fill spacing and TopMetal2 density) and mutants 25 of 30 and record; LVS IR timing passed
06,2026-12-25,5f39e5e,rudp_link,signoff drc lvs,0.521,0.000,0.066,,1,379551,DRC and LVS on the final fill; LVS pass; DRC open on TopMetal2 density only (pending); Metal1 35.19% of the die
09,2026-12-25,e70b7f7,rudp_top,final,0.220,0.000,0.042,1,0,,IR estimate with 30 um partition TopMetal1 straps and the top's own straps and band joins at 10 um: VDD 2.13% VSS 1.58% (3.01% and 2.04% on the same database with 10 um straps); partition nodes 0.58%; 30 um top straps left 12 router violations in the band; trial on copies and scripts not committed
10,2026-12-25,85daf4b,rudp_top,signoff,0.011,0.000,0.077,0,0,,whole run: equiv passes after the scan change; electrical port_buffers and lvs of the partition open; flat hold -0.056 ns; idle 12.43%
11,2026-12-26,19ecb1d,rudp_top,eco,0.299,0.000,0.133,0,0,,trial on scripts of 19ecb1d before its mbist_en and ECO changes and with the previous partition views: west rows with port buffers; strip straps 4 um; sign-off IR 0.523% VDD (was 0.955%); power 61.8 mW; mbist_en unbuffered and one pin at 317 fF over 300 fF found by sign-off electrical
12,2026-12-26,6e83aeb,rudp_link,signoff,0.352,0.000,0.075,,1,379260,whole run OPEN on TopMetal2 density alone (tool row); link inputs with 0.2 ns hold margin; mutants 27 of 30; IR 0.062%; power 10.75 mW
13,2026-12-26,251fdfd,rudp_top,signoff,0.172,0.000,0.129,0,,,whole run: port buffers electrical slack IR (0.44% VSS 0.37% VDD at 61.2 mW) pass; lvs of the partition and mutants 25 of 30 open; flat +0.246/+0.075; DRC ended in ERROR (an extra deck stopped by the memory limit); NW.b1 2 markers and fill spacing 51 markers in the decks that ran
14,2026-12-26,5701ab1,rudp_top,eco,0.219,0.000,0.135,0,,,west descriptor copy 1.92 um apart in the column's gap and the strip's west VDD strap at 16.4 um: global route 0 congested gcells (3 to 8 in trials); sign-off run stopped after extra deck 0 was killed by the memory limit; wells deck clean (NW.b1 was 2); back deck 8192 off-grid Metal1 pins inside the partitions' kit SRAMs (tool row); flat +0.106/+0.075
15,2026-12-26,318d1a0,rudp_top,signoff,0.106,0.000,0.132,0,,426901,whole run FAIL on DRC ERROR alone (extra deck 0 killed by the memory limit a third time; the other eight decks clean but the tool row); mutants 27 of 30; IR 0.584% VSS at 62.1 mW; partition's run at b17575a OPEN on TM2.c alone with mutants 27 of 30 and 15 of 20
16,2026-12-26,318d1a0,rudp_top,drc,,,,,8192,,DRC-only run of the layout of 5701ab1 with 32 GB of swap: all nine decks ended; extra deck 0 clean after 2 h 9 min; only markers the kit SRAMs' off-grid Metal1 pins inside the partitions (tool row)
17,2026-12-26,43f02aa,rudp_top,signoff,0.106,0.000,0.132,0,8192,426901,whole run OPEN with every check ended: all nine DRC decks clean but the kit SRAM pin grid tool row (extra deck 0 in 2 h 23 min with swap); lvs of the partition and levels open; mutants 28 of 30 and 19 of 20; both tool rows tried again with the same result
18,2026-12-26,6ddc36f,rudp_link,signoff,0.352,0.000,0.075,0,1,,whole run OPEN on TM2.c alone (tool row tried again); mutants 29 of 30 and 16 of 20 with the commit-queue case; three survivors proved equivalent by make proof-survivors; 101 shown unreachable in the top (seven packet ends at most)
19,2026-12-26,81b0928,rudp_top,signoff,0.106,0.000,0.132,0,8192,426901,whole run OPEN with the current bench on the three items of run 17 (off-grid tool row tried again: same 8192 markers); mutants 28 of 30 and 19 of 20 with 13 set aside by sign-off and redrawn; survivors 23 25 95 each settled by a project proof; partition survivors 98 and 104 settled by formal checks
21,2026-12-27,204fa96,rudp_link,drc,,,,,1,,tool row TM2.c tried again by the partition's DRC alone (sign-off 1.6d, 912 s): the same 0% TopMetal2 density
21,2026-12-27,204fa96,rudp_top,drc,,,,,8192,,tool row metal1_pin_Offgrid tried again by the top's DRC alone (sign-off 1.6d, 10309 s): the same 8192 markers in the kit SRAMs inside the partitions; every other deck clean
22,2026-12-27,6f77895,rudp_link,signoff,0.352,0.000,0.075,,0,379260,whole run SIGNOFF PASS under the revised limits (density judged on the top's merged GDS); 1171 s
22,2026-12-27,6f77895,rudp_top,signoff,0.046,0.000,0.120,0,0,422806,whole run SIGNOFF PASS with the partition passed (its DRC and LVS take the partition as a black box; the off-grid tool row no longer fails and leaves pending); scan chains ordered by clock leaf (hold buffers 2722 to 2205); worst setup a descriptor-offset compare read 0.17 ns slower than the flow; 2084 s
23,2026-12-27,ee7c025,rudp_link,signoff,0.352,0.000,0.075,,0,379260,whole run SIGNOFF PASS; 1384 s
23,2026-12-27,ee7c025,rudp_top,signoff,0.184,0.000,0.120,0,0,422859,whole run SIGNOFF PASS with the ECO aiming 0.3 ns past zero; project utilization check 52.72% under 54 +/- 1; 1851 s
24,2026-12-27,d59f11c,rudp_link,signoff,0.352,0.000,0.075,,0,379260,closure run SIGNOFF PASS; 1222 s
24,2026-12-27,d59f11c,rudp_top,signoff,0.180,0.000,0.109,0,0,419596,closure run SIGNOFF PASS with the core's east edge one gcell west in the frozen die (utilization 53.90%); hold buffers 1772; 1860 s
25,2026-12-27,d307ff7,rudp_link,release,0.352,0.000,0.075,,0,379260,release 1.0 from a clean checkout: make signoff then signoff run --release SIGNOFF PASS; layout byte-identical to run 24; 874 s
25,2026-12-27,d307ff7,rudp_top,release,0.180,0.000,0.109,0,0,419596,release 1.0 from a clean checkout: make signoff then signoff run --release SIGNOFF PASS; rebuilt 9 of 9; layout byte-identical to run 24; 1869 s
26,2026-12-27,9f23af2,rudp_link,release,0.352,0.000,0.075,,0,379260,release 1.1 from a clean checkout: make release-1.1 then signoff run --release of rudp_link-eco1 SIGNOFF PASS; metal-only ECO with two spare cells, 6 nets rerouted, no cell added, removed, resized or moved; 615 s
26,2026-12-27,9f23af2,rudp_top,release,0.180,0.000,0.109,0,0,419596,release 1.1 from a clean checkout: signoff run --release of rudp_top-eco1 SIGNOFF PASS; the top's DEF and netlist release 1.0's byte for byte; rebuilt 10 of 10; 1038 s
27,2026-12-28,bd0d030,rudp_link,eco,0.137,0.000,0.074,,0,383198,release 1.2 partition from the repaired RTL; flow extraction after the ECO stage; 0 routing violations
27,2026-12-28,825090e,rudp_top,global_route,-0.510,,,0,,,Metal3 reserve 0.3 to 0.25: at 0.3 single strip gcells came out one horizontal track short with the repaired RTL
27,2026-12-28,a1c329d,rudp_top,eco,0.302,0.000,0.131,0,0,,grid with rail stacks under the band joins and a middle strip VSS strap; sign-off IR at the full-load window 0.675/0.753% before and 0.582/0.555% after (limit 0.64%)
27,2026-12-28,ffb8749,rudp_top,signoff,0.217,0.000,0.122,0,0,422585,release 1.2 whole run SIGNOFF PASS at 115.70 mW over the full-load window; rebuilt 9 of 9; 2180 s
27,2026-12-28,07f1538,rudp_link,signoff,0.087,0.000,0.057,,0,383198,release 1.2 third whole run SIGNOFF PASS with the BIST case that catches mutant 30 (29 of 30 and 16 of 20 mutants); 21.49 mW over the full-load window; rebuilt 8 of 8; 2218 s
28,2026-12-28,838f6d7,rudp_link,signoff,,,,,,,release 1.3 first whole run SIGNOFF FAIL on electrical alone: 9 RESET_B pins at 1.046 ns (limit 1) behind a chain from a tie cell that the flow's timer leaves without slew; 2563 s
28,2026-12-28,5f0f3e2,rudp_link,eco,0.284,0.000,0.104,,0,,tie-chain drivers over 70% of the 1 ns limit to size 4 (4 drivers at 0.79 to 0.95 ns in the flow's extraction)
28,2026-12-28,a0465e3,rudp_top,place,,,,0,,,west spare groups locked at their points; spare distance 155.0 um before (limit 150) and 147.7 um after
28,2026-12-28,b3dd690,rudp_top,eco,0.249,0.000,0.132,0,0,,no Metal2 global-route reserve: one strip gcell beside link 1's core_clk pin was one vertical track short with the partition's final views
28,2026-12-28,6574a64,rudp_link,signoff,0.254,0.000,0.093,,0,,release 1.3 whole run SIGNOFF PASS (29 of 30 and 16 of 20 mutants; 21.23 mW over the full-load window; rebuilt 8 of 8); 2653 s
28,2026-12-28,8c69b95,rudp_top,signoff,0.076,0.000,0.127,0,0,,release 1.3 whole run SIGNOFF PASS at 114.46 mW over the full-load window (27 of 30 and 19 of 20 mutants; rebuilt 9 of 9); 2620 s

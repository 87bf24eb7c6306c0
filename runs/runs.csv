run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
2026-12-20-clock-tree,ef16ff8+,cts,25.9,0,2.6,,,,,own trunk with tap and gated nets as -clk_nets: skew 191.9 ps slow; hold repair stopped at 4467 buffers
2026-12-20-clock-tree,ef16ff8+,cts,171.0,0,9.8,,,,,one tree from the clock pin; macros fed from level 1 arrive up to 28.9 ps after the mean
2026-12-20-first-route,ef16ff8+,groute,161.0,0,6.2,0,,,,first global route
2026-12-20-first-route,ef16ff8+,route,141.4,0,1.1,0,4,,,4 M4 spacing violations at abutting slot macros; 379524 fill cells; trunk rule written as taper
2026-12-20-back-end,17ba40b,place,90.0,0,12.5,,,12076,18958,ideal clocks; hold at the slow corner only
2026-12-20-back-end,17ba40b,cts,119.8,0,5.8,,,,21647,skew with derates 58.8 ps slow; 2348 hold buffers
2026-12-20-back-end,17ba40b,groute,103.2,0,5.5,0,,12413,22516,860 hold buffers
2026-12-20-back-end,17ba40b,route,110.0,0,5.3,0,0,12413,22516,54729 fill and decap cells
2026-12-20-back-end,17ba40b,eco,110.0,0,8.2,0,0,12481,23419,903 hold buffers padded; skew with derates 73.3 ps slow
2026-12-20-signoff-timing,17ba40b,signoff,121.2,0,7.6,,,,,slack electrical clocks PASS; clock skew 17.6 ps; port skew 8.9 ps
2026-12-20-signoff,17ba40b,signoff,121.2,0,7.6,,,,,whole run FAIL: instance and net names shared (rtl equiv gatesim power ir parasitics); routing check stops on V9 without vias; drc lvs slack clocks PASS
2026-12-20-signoff,433ebcc,signoff,121.2,0,7.6,,,,,names apart: slack electrical clocks parasitics PASS
2026-12-20-signoff,899f9fd,signoff,121.2,0,7.6,,0,,,stack without V9 and Pad: routing equiv gatesim power PASS; ir FAIL VDD 9.24% (feed points at x 20 and 300 missing) VSS 5.08%
2026-12-20-ir-drop,05612fc,signoff,,,,,,,,feed points from the core with its macros: 16 VDD points; ir FAIL VDD 3.21% (22.5 mV) VSS 5.08% (35.5 mV) on the 899f9fd layout
2026-12-20-ir-drop,b7c2661,eco,112.3,0,8.4,0,,,,M6 through the feed rows with 4 VSS and 2 VDD straps beside them; macro M5 0.984 um at 3 um; M6 share 21.05% M7 17.59%
2026-12-20-ir-drop,b7c2661,signoff,,,,,,,,ir PASS VDD 1.62% (11.4 mV) VSS 2.43% (17.0 mV); power 46.10 mW
2026-12-20-ir-drop,ce477e8,eco,136.0,0,7.2,0,,12458,,one VDD strap beside each VDD row; M6 share 19.22% M7 17.59%; netlist of 74c5359
2026-12-20-ir-drop,ce477e8,signoff,147.1,0,6.9,,0,,,ir PASS VDD 2.24% VSS 2.42%; routing drc lvs grid slack PASS; 19 M5.W.2 markers (M5 over 480 nm) on the macro grid are not judged
2026-12-20-ir-drop,db603e0,eco,135.3,0,7.3,0,,12458,,macro M5 0.408 um at 1.5 um; M6 share 19.22% M7 17.59%
2026-12-20-ir-drop,db603e0,signoff,146.3,0,6.9,,0,,,ir PASS VDD 2.30% (16.1 mV) VSS 2.45% (17.1 mV); routing drc lvs grid slack PASS; no M5.W.2 marker
2026-12-20-final-signoff,38b5e87,signoff,146.3,0,6.9,0,0,3949,23172,whole run SIGNOFF PASS in func and shift at SS TT FF; ir VDD 2.30% VSS 2.45%; skew 69.3 ps with macros; recorded in runs/signoff.csv
2026-12-20-final-signoff,38b5e87,signoff,,,,,,,,make signoff THREADS=4 from a clean clone: 27 checks PASS; record ERROR (clone predates runs/signoff.csv); own checks PASS
2026-12-20-placement-balance,5fe4376,global,46.5,0,,,,,,as built at 4 threads: placer HPWL 255487 um; cells centred at x 172.6 um against 155.0; worst read slack bank 0 268.5 bank 1 46.5
2026-12-20-placement-balance,5fe4376,cts,135.8,0,5.8,,,,,as built; skew with derates 55.9 ps slow
2026-12-20-placement-balance,5fe4376,eco,135.3,0,7.3,0,0,12458,23172,as built; routed 304307 um; skew 69.3 ps slow; bank 0 into address pins 281.1 ps and bank 1 247.1
2026-12-20-placement-balance,5fe4376+,global,47.0,0,,,,,,south pins mirrored: cells at x 135.1 um; worst read slack bank 0 47.0 bank 1 250.2
2026-12-20-placement-balance,5fe4376+,global,79.2,0,,,,,,scan ports of chains 8 to 15 at the east end: placer HPWL 256531 um; cells at x 169.2 um
2026-12-20-placement-balance,5fe4376+,cts,137.3,0,4.4,,,,,same candidate; skew with derates 58.9 ps slow
2026-12-20-placement-balance,5fe4376+,eco,136.5,0,9.2,0,0,12483,23502,same candidate; routed 305536 um; skew 72.4 ps slow; bank 0 into address pins 268.6 ps; not kept
2026-12-20-tag-macro-r90,5fe4376+,groute,112.6,0,6.6,0,,12402,,macros turned (R270 MYR90 MXR90 R90) with pins on M4 and M5 tracks; die 298.62 x 85.32 um at 47.7% start; M6 macro grid written for the run
2026-12-20-tag-macro-r90,5fe4376+,route,,,,,,,,pins on M5 tracks only: no access point on any of the 1646 macro signal pins; routing stops
2026-12-20-tag-macro-r90,5fe4376+,route,,,,,3579,,,pins on M4 and M5 tracks: each V4 landing shorts to the macro M4 obstruction (1646 shorts) and the macro supply pins; no routed database
2026-12-20-tag-macro-r90,5fe4376+,signoff,,,,,1,,,drc on the unfinished route: V4.S.1-2-3 in a slot channel; the macros are black boxes so the pin shorts are not seen; 54 of 270 windows
2026-12-20-hold-repair,5fe4376,cts,135.8,0,5.8,,,12307,21252,chains by location: 1933 hold buffers at the clock stage of which 1154 on shift hops across clock gates; skew with derates 55.9 ps slow
2026-12-20-hold-repair,5fe4376,eco,135.3,0,7.3,0,0,12458,23182,3863 hold buffers: 2880 shift across clock gates 25 within 953 ports 5 register to register; own skew 69.3 ps SS
2026-12-20-hold-repair,5fe4376,signoff,146.3,0,6.9,,,,,slack electrical clocks PASS; clock skew 14.2 ps; port skew 3.5 ps
2026-12-20-hold-repair,96d8f3c,cts,134.2,0,6.3,,,12224,20083,chains by clock gate (127 hops across gates): 764 hold buffers at the clock stage of which 7 across gates; skew with derates 56.6 ps slow; 3 root delay stages
2026-12-20-hold-repair,96d8f3c,eco,132.4,0,9.3,0,0,12250,20272,953 hold buffers: 39 shift across clock gates 35 within 868 ports 11 register to register; own skew 70.0 ps SS; scan wire 22747 um against 7987
2026-12-20-hold-repair,96d8f3c,signoff,144.2,0,8.9,,,,,slack electrical clocks PASS; clock skew 13.2 ps; port skew 7.6 ps
2026-12-20-closure-signoff,2ee4596,eco,132.4,0,9.3,0,0,12250,20272,chains by clock gate at 8 threads; byte-identical to 0e22460; 953 hold buffers
2026-12-20-closure-signoff,2ee4596,signoff,144.2,0,8.9,,0,,,whole run SIGNOFF PASS with the limits of RTL freeze (34000 cells; die 27450 of 27451 um2); ir VDD 2.30% VSS 2.45%; own skew 70.0 ps; recorded in runs/signoff.csv
2026-12-20-release,af43d81,signoff,144.2,0,8.9,,0,,,clean checkout of af43d81 with an empty HOME: make signoff SIGNOFF PASS 29 passed with lock and record; make handoff 518 items; --release SIGNOFF PASS
2026-12-21-review-draws,2ee4596,signoff,,,,,0,,,drc at seeds 1 and 2 pass (56 windows each); mutants seed 1 30 of 30 and 20 of 20; seed 2 28 of 30 (survivors 7 clock gate clock inverted and 21 way-select priority) and 20 of 20
2026-12-20-handoff-views,2ee4596,handoff,,,,,,,,stand-alone SDC per mode equal to the committed port slacks at SS TT FF; two-mode Liberty per corner; hand-off check 518 items; 21 planted faults named; damaged generator stopped at 1.000 ps
2026-12-21-handoff-corners,051052d,handoff,,,,,,,,stand-alone SDC per mode and corner equal to the committed port slacks one corner a session (single files of 50ae3dd up to 7.76 ps kinder on output setup at SS); hand-off check 644 items; 22 planted faults named
2026-12-21-clock-verdict,c3d8d9c,cts,138.6,0,6.2,,,,,current RTL: macros -7.5 to -0.7 ps at fast against a limit of 44.2 from the hold at their inputs; 1.0 clock tree judged again passes (1.9 ps late and 44.5 allowed); damaged copy fails
2026-12-21-conditional-enable-bench,a3754e6,bench,,,,,,,,RTL 5d776b3 with the conditional-branch enable: sign-off bench 11 of 11; lines 347 of 347 and branches 188 of 188; mutants default 30 of 30 and 19 of 20 (survivor 100); seed 2 28 of 30 and 20 of 20 (survivors 7 and 21; new survivor 26 caught by a full-restore stack case); enable_edge fails 6 of 8 trials as the lookup one cycle after the packet uses the new enable (BTB enable of af43d81 alike)
2026-12-21-handoff-guard,d4ebf8c,handoff,,,,,,,,port delays guarded by 2 ps; against sign-off in its own timer on release 1.1 the files read kinder by at most 0.90 ps before (output hold SS) and -1.10 ps after; hand-off check 644 items; 26 planted faults named (a file without the guard at every check kind)
2026-12-21-eco-release-1.1,82d24f0,eco,132.6,0,9.3,0,0,3808,20821,release 1.0 rebuilt byte-identical from af43d81; patch from the resynthesised netlist: 2 changed registers and 1 new; 33 patch cells and 544 spares added; 18 removed; none moved or resized; 257 nets routed again
2026-12-21-eco-release-1.1,82d24f0,signoff,144.2,0,8.9,,0,,,whole run SIGNOFF PASS 29 with [frozen] placement pins pin_order outline clock_tree against release 1.0; ir VDD 2.30% VSS 2.45%; power 46.09 mW; own skew 70.0 ps; recorded in runs/signoff.csv
2026-12-21-release-1.1,405ff69,signoff,144.2,0,8.9,,0,,,clean checkout of 405ff69 with an empty HOME: release 1.0 rebuilt byte-identical; make signoff SIGNOFF PASS 30 with lock frozen and record; make handoff 644 items; --release SIGNOFF PASS; ECO final DEF byte-identical to 82d24f0
2026-12-21-mutant-seed1,0a8b8e9,bench,,,,,,,,RTL 5d776b3; seed 1 survivor 1 (retire term of the redirect room stuck at 1) caught by the ids run with a redirect of the youngest of 32 blocks and a retire at its edge (first prediction after 4 cycles; 5 with the mutant); seed 1 30 of 30 and 20 of 20; seed 2 28 of 30 and 20 of 20 (survivors 7 and 21); default 30 of 30 and 19 of 20 (survivor 100); lines 347 of 347 and branches 188 of 188; bench-bound-checks 11 passed 1 open; 5 damaged copies stopped
2026-12-21-eco-release-1.1,784ba6f,signoff,,,,,,,,eco1 and eco2 (frozen only): the start database unreadable by the sign-off tools (schema 0.139 > 0.129) so start is the released DEF; then 18 removed cells not excepted so they are listed
2026-12-21-eco-release-1.1,a0e4015,signoff,136.9,0,8.9,,0,,,eco-full1 whole run SIGNOFF FAIL: every layout check passed; bench coverage mutants gatesim power failed on release 1.0 bench packets with bit 3 at 0; worst setup moved to f1_address[3] to [44]
2026-12-21-eco-release-1.1,cd13df5,signoff,,,,,,,,eco-spares1: frozen clock_tree fails on 64 added spare flops so they are excepted by one pattern; make scan-shift fails on them (6188 of 6252) so own checks leave spares out
2026-12-21-tail-call-bench,599029f,bench,,,,,,,,RTL 77384ba with the tail-call disable update_target[4]: sign-off bench 12 of 12; lines 353 of 353 and branches 190 of 190; mutants default 30 of 30 and 19 of 20 (survivor 100); seed 2 28 of 30 and 20 of 20 (survivors 7 and 21); no new survivor; bench-bound-checks 12 passed 1 open (enable_edge); 5 damaged copies of the field stopped by the tailcall run; no bench and RTL disagreement
2026-12-21-handoff-guard-measured,fbb616d,handoff,,,,,,,,guard measured by make handoff in a second timer (final DEF and hand-off SPEF) in func mode on release 1.1: largest difference 0.289 ps (input setup TT) against the 2 ps guard; a file written with a guard of 0 stopped at 0.191 ps (func SS); hand-off check 644 items; 26 planted faults named; timing views one corner a session and unchanged
2026-12-21-eco-release-1.2,67498c6,signoff,144.1,0,8.9,,0,,,metal-only fix on 15 spare cells of release 1.1: 45 nets rerouted on M1 to M4 with M5 to M7 and V4 to V6 unchanged (DEF and GDS); --only runs: frozen equiv rtl routing placement slack electrical clocks drc lvs PASS; goals error on the four bench and die-area goals that --only does not measure; whole run not made
2026-12-21-release-1.2,599029f,signoff,144.2,0,8.9,,0,,,whole run of signoff/btb.toml on release 1.0 rebuilt from the checkout's own files (final DEF 4786e59b...): SIGNOFF PASS 29 with lock and record compared against the figures of af43d81
2026-12-21-release-1.2,34e3f54,signoff,,,,,,,,first whole run of signoff/btb_1_1.toml after make release-1.1: every check but lock ERROR (no build/eco_1_1/design.json) so release-1.1 writes it
2026-12-21-release-1.2,b7fe445,signoff,144.2,0,8.9,,0,,,whole run of signoff/btb_1_1.toml on release 1.1 built from eco/1.1 (final DEF 3931acbb...): SIGNOFF PASS 30 with frozen goals and record
2026-12-21-release-1.2,b751abd,signoff,144.1,0,8.9,,0,,,clean checkout of b751abd with an empty HOME: make signoff built releases 1.0 1.1 1.2 byte-identical and gave SIGNOFF PASS for btb (29) btb_1_1 (30) btb_1_2 (30) with every own check; make handoff 644 items guard 0.746 ps; --release SIGNOFF PASS; exported tree rebuilt the three DEFs; CI 18 passed in 591 s; DRC seeds 1 and 2 pass
2026-12-21-power-at-ss,4379de2,signoff,,,,,,,,power and drop of the 850 MHz layouts as released judged at SS (0.63 V and 100 C) with --only power ir: 45.85 mW (1.0) 45.86 mW (1.1) 45.87 mW (1.2) against 46.08 to 46.09 mW at TT; VDD 2.84% (17.9 mV) and VSS 3.02% (19.0 mV) on each against 2.30% and 2.45% at TT; ir fails on VSS by 0.02 points and stands in signoff/pending; whole run not made; estimates on the macro power
2026-12-21-grade-1g,94a879a+,groute,116.4,0,9.3,,,,,1 GHz grade; setup repair of all paths together with SLVT free: 974 Vt swaps at the tree stage; 542 SLVT cells (2.58%) mostly on paths that met; not kept
2026-12-21-grade-1g,94a879a+,groute,44.2,0,9.2,,,,,setup repair of failing paths alone with SLVT free: tree stage left -26.6 ps on 46 endpoints; 21 SLVT cells (0.10%); not kept
2026-12-21-grade-1g,94a879a+,groute,48.9,0,8.8,,,,,LVT only on the same placed database: 0 SLVT cells; the flow repairs with LVT first and takes SLVT only on paths still short of the margin
2026-12-21-grade-1g,d469a1f+,signoff,,,,,,,,grid A (M6 and M7 at 608 nm) with --only power ir at SS: VDD 3.08% (19.4 mV) VSS 3.26% (20.5 mV); 53.85 mW; M6 21.12% M7 19.19%
2026-12-21-grade-1g,d469a1f,signoff,,,,,,,,grid G (A with VSS M7 straps beside the feed columns): VDD 3.08% VSS 3.20% (20.2 mV); M7 23.43%; VSS drop map 20.2 and 19.8 mV west outer slots 14 to 15.5 mV bank channel 3.4 to 4.6 mV centre; not kept
2026-12-21-grade-1g,d469a1f+,signoff,,,,,,,,grid F (A with VSS -1.2 and VDD +1.2 um M7 column straps): VDD 3.08% VSS 3.23%; M7 23.28%; not kept
2026-12-21-grade-1g,d469a1f+,signoff,,,,,,,,grid H2 (A with VDD row straps at -1.2 and 1.2 um and macro M5 at 1 um): VDD 2.10% (13.2 mV) VSS 3.17% (19.9 mV); 53.80 mW; M6 22.95% M7 19.19%
2026-12-21-grade-1g,4426608,signoff,,,,,,,,grid H (H2 with a VSS row strap at -3.6 um): VDD 2.10% (13.2 mV) VSS 2.97% (18.7 mV); 53.81 mW; M6 24.77% M7 19.19%; kept
2026-12-21-grade-1g,4426608,eco,52.2,0,9.8,0,0,12350,,grade before the clock retune: skew with derates 71.0 ps groute 71.9 ps final SS; timing classes F1 162.6 F2 114.4 in-flight ID 52.2 ps setup; hold 9.8 ps FF
2026-12-21-grade-1g,4379de2+,eco,,,,,,,,release 1.1 RTL by the full flow in a worktree outside the repository (not kept): skew with derates 59.2 tree 84.0 groute 80.4 final SS; feeds 15.2 ps faster than estimated; gated stack branches 6.7 ps slower
2026-12-21-grade-1g,4379de2+,eco,,,,,,,,release 1.1 RTL with the retune after the first global route in a worktree (not kept): 59.2 tree 64.0 groute 63.3 final SS
2026-12-21-grade-1g,cf43e41,cts,61.5,0,6.8,,,12251,,trial build btb_1g_b: LVT repair met the 10 ps margin with no SLVT cell; skew check after the tree 55.4 SS 40.4 TT 33.8 FF; 32 spare groups of 17 cells placed before routing
2026-12-21-grade-1g,cf43e41,groute,49.5,0,8.8,0,,12348,,trial build: 7 register branch buffers resized; no feed stage added; skew with derates 58.1 ps SS
2026-12-21-grade-1g,cf43e41,route,52.4,0,3.9,0,0,12348,,trial build
2026-12-21-grade-1g,cf43e41,eco,52.4,0,9.9,0,0,12348,21179,trial build: skew with derates 61.5 ps SS 40.9 ps FF; macros -19.2 to -7.1 ps against the mean; port registers 6.1 ps off the mean; 0 SLVT cells
2026-12-21-patched-copy,4379de2+,copy,,,,,,,,two make calls at once on build/eco_1_2: old rules failed 10 of 10 trials; after the fix 45 trials of two and four calls passed and equal a serial build; make eco-patch-apply-damaged seen passing and failing
2026-12-21-grade-1g,2b0db2a,signoff,65.9,0,9.6,,0,3839,21169,whole run of btb_1g.toml --record: SIGNOFF PASS 29 checks at 1.000 ns; drop VDD 2.10% VSS 2.97% at SS; 53.8 mW; frozen outline pins pin_order PASS
2026-12-21-release-2.0,18592f1,signoff,65.9,0,9.6,,0,3839,21169,release run from a clean checkout: signoff run btb_1g.toml --release SIGNOFF PASS 30 checks in 14 min; make signoff 62 min: four DEFs byte for byte; btb_1g PASS; btb btb_1_1 btb_1_2 OPEN on ir drop/VSS 3.02% at SS only; every own check passed
2026-12-21-release-2.0,18592f1,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci 19 passed 0 failed in 498 s
2026-12-21-release-2.0,e5fb862,drc,,,,,0,,,signoff run btb_1g.toml --only drc --seed 1 and --seed 2 on the rebuilt release 2.0 DEF: both PASS on 56 windows each
2026-12-21-release-2.0,4fb635f,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci 19 passed 0 failed in 453 s (7 min 38 s with installs)
2026-12-21-release-2.0,f247a84,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: ci 19 passed 0 failed in 502 s
2026-12-21-one-mask-set,572ac3c+,signoff,,,,,,,,first btb_1_3.toml with [frozen] start = release 2.0's final DEF: frozen ERROR 'frozen.start is the final layout itself'; run stopped and the start taken from release 2.0's final netlist
2026-12-21-one-mask-set,572ac3c,signoff,241.9,0,9.6,,0,3839,21169,whole sign-off run btb_1_3.toml --record on release 2.0's layout at 1176 ps: SIGNOFF PASS 29 checks; 45.93 mW; drop VDD 1.79% VSS 2.53% at SS; frozen netlist clock_tree ports 0 changes
2026-12-21-one-mask-set,572ac3c,own,228.4,0,9.9,,,,,own checks on build/btb_1_3 at 1176 ps: skew 61.5/47.9/40.9 ps; 16 chains of 6189 flops; M6 24.77% M7 19.19%; SLVT 0; no M8 M9 V7 V8 shape; timing classes (setup SS and hold FF of all paths in the layout tool's timer)
2026-12-21-one-mask-set,572ac3c,handoff,,,,,,,,make handoff-1.3: 644 items passed; guard 0.740/0.431/0.321 ps at SS/TT/FF; views byte for byte release 2.0's but the six SDC files (period and header)
2026-12-21-one-mask-set,d420a48,dry-run,,,,,,,,scripts/dry_run_test.sh: 89 targets passed at d420a48 and 91 at 572ac3c in 9 s; on a fresh checkout of 59dfa50 make -n signoff made 12 tool calls (FAIL)
2026-12-21-release-1.3,572ac3c,signoff,241.9,0,9.6,,0,3839,21169,release run from a clean checkout: signoff run btb_1_3.toml --release SIGNOFF PASS 30 checks in 13.8 min; make signoff 70 min: four DEFs byte for byte and release 1.3 copied from 2.0; btb_1_3 and btb_1g PASS; btb btb_1_1 btb_1_2 OPEN on ir drop/VSS 3.02% at SS only; every own check passed
2026-12-21-release-1.3,37fc779,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside a running sign-off run: ci 20 passed 0 failed in 481 s
2026-12-21-release-1.3,7a8dd78,ci,,,,,,,,.ci/run on a clean clone with an empty HOME on an idle machine: ci 20 passed 0 failed in 409 s (414 s with installs)
2026-12-21-one-mask-set,572ac3c+,own,,,,,,,,first own checks on build/btb_1_3: hold-classes timing-classes leakage FAILED (no reports folder in the copied layout folder); the three targets now make it; rerun passed
2026-12-21-one-mask-set,d420a48+,dry-run,,,,,,,,first dry-run test (one make -n per target) PASSED make -n signoff on a fresh checkout of 59dfa50 without reaching its recipe; the test then derived the platform and ran each target a second time with the other .PHONY targets assumed up to date
2026-12-21-one-mask-set,9ebbddb,dry-run,,,,,,,,dry-run test judges make's exit status (only missing build/ files accepted): 93 passed on the build and on a fresh clone; dry-run-test-damaged FAIL on both planted targets as it must; release-1.3-copy-damaged (c687887) named all three planted faults
2026-12-21-release-1.3,b750376,ci,,,,,,,,.ci/run on a clean clone with an empty HOME on an idle machine: ci 21 passed 0 failed in 418 s (422 s with installs); dry-run-test 93 passed; dry-run-test-damaged failed on both planted targets as it must
2026-12-21-mutant-survivors,0a507bf,mutants,,,,,,,,release 2.0 copy with the bench of release 2.0: seed 3 30 of 30 and 20 of 20 (1 proved equivalent; 1 set aside); seed 4 30 of 30 and 19 of 20 (survivor 107: reserved slot types counted by the engine's low_used)
2026-12-21-mutant-survivors,56bfc8a,bench,,,,,,,,stack case retire_after_full_restore: survivor 7 (retire-side entry 5 clocked at the falling edge) caught by test=stack at seed 2 on the frozen RTL and on the 2.0 copy; retire_entry_early damaged copy fails without bound checks in Verilator and the simulator; 1.1 and 1.2 bench patches apply with fuzz 0
2026-12-21-mutant-survivors,56bfc8a,mutants,,,,,,,,release 2.0 copy: default 30 of 30 and 19 of 20 (100); seed 2 29 of 30 and 20 of 20 (21); seed 3 30 of 30 and 20 of 20; seed 4 30 of 30 and 19 of 20 (107); lines 353 of 353 and branches 190 of 190
2026-12-21-mutant-survivors,967ab5f,proof,,,,,,,,make mutant-proofs 3.0 min: proof-checkpoint (100) proved k=3; proof-bank tags (21) and slots (107) proved in 8 steps; each damaged copy ends in a counterexample; a 40 s limit fails the checkpoint proof on its time-out
2026-12-21-mutant-survivors,967ab5f,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the release run: ci 22 passed 0 failed in 676 s
2026-12-21-mutant-survivors,6492dab,equiv,,,,,,,,equivalence of mutant 100 from reset against the RTL: INCONCLUSIVE after 1085 s of 1200 s in two runs (unset registers free and chosen after reset)
2026-12-21-release-2.1,967ab5f,signoff,65.9,0,9.6,,0,3839,21169,whole runs with --record in the working checkout: btb_1g SIGNOFF PASS 29 checks (13.9 min) and btb_1_3 SIGNOFF PASS 29 checks (+241.9 ps; 13.8 min); every figure equal to runs/signoff.csv
2026-12-21-release-2.1,967ab5f,signoff,65.9,0,9.6,,0,3839,21169,release run from a clean checkout: btb_1g.toml --release SIGNOFF PASS 30 checks (12.4 min); btb_1_3.toml --release SIGNOFF PASS 30 checks (11.1 min); make signoff 80 min: four DEFs byte for byte; btb_1g and btb_1_3 PASS; btb btb_1_1 btb_1_2 OPEN on ir drop/VSS 3.02% at SS only; every own check and both proofs passed; hand-off views byte for byte those of release 1.3's run but the GDS write dates
2026-12-21-mutant-survivors,0bdd7b5,proof,,,,,,,,after review: make mutant-proofs 5.8 min beside CI; checkpoint output copy (checkpoint 1 written every cycle) fails same_filled and same_top at step 9; bank mutants from mutated RTL copies: tags proved 87 s and slots 247 s; six damaged and clean bank runs as required
2026-12-21-release-2.1,0bdd7b5,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the proofs of make release-2.1 release-1.4: ci 22 passed 0 failed in 722 s
2026-12-21-release-2.1,0bdd7b5,proof,,,,,,,,make release-2.1 release-1.4 in the working checkout: layouts checked and both proofs passed on the patched copies of releases 2.0 and 1.3 (11.6 min)
2026-12-21-release-2.1,967ab5f,signoff,,,,,,,,FAILED to start: signoff run with --release and --record together gives SIGNOFF ERROR (CI and releases compare figures with the record); record and release-bar runs made separately
2026-12-21-mutant-survivors,56bfc8a+,proof,,,,,,,,FAILED: bank damaged runs searched from reset did not cross the 256-cycle walk in 28 min (time-out); damaged runs now start at the walk's end
2026-12-21-mutant-survivors,0bdd7b5+,proof,,,,,,,,FAILED: checkpoint 25 written every cycle under fixed stimulus: abc pdr found the output failure once in 855 s and timed out at 1500 s in a second run; free inputs found none; replaced by checkpoint 1 written every cycle (step 9 in 4 s)
2026-12-21-mutant-survivors,0bdd7b5+,proof,,,,,,,,FAILED: bank slots_clean ended on its 300 s time-out on the copies of releases 1.2 and 2.0 with the mutated engine copy; limit raised to 900 s
2026-12-21-mutant-survivors,75c3bf8,proof,,,,,,,,anyseq driver check of the bank proofs passed without the driver step (tied-to-x wire has no driving cell); new check stops that script and passes the full one
2026-12-21-mutant-survivors,75c3bf8,bench,,,,,,,,damaged case retire_late (one idle cycle before a retire with no block in flight): bench timing check stops it at edge 8973; make bench-bound-checks-damaged 7 of 7 in the simulator
2026-12-21-release-2.1,75c3bf8,ci,,,,,,,,.ci/run on a clean clone with an empty HOME on an idle machine: ci 22 passed 0 failed in 701 s (696 s ci)
2026-12-22-compact-derivative,ab32270+,route,57.1,0,7.7,0,0,25315,,first layout of the band (ICGx1 macro gates): 0 global route overflow and 0 router violations; sign-off 15 slew violations at the gated macro clocks (up to 0.394 ns) and 3 at test pins; 9 register root stages; routed skew 83.4 ps SS in the flow report; rebuilt in build/btbc_trya
2026-12-22-compact-derivative,ab32270+,signoff,60.8,0,8.0,,0,25315,,first layout whole sign-off run: FAIL on electrical and record alone; 48.94 mW; VDD 2.23% VSS 1.04% at SS; grid kept
2026-12-22-compact-derivative,21c12a0,signoff,,,,,,25315,,macro gates ICGx4 and 10% slew margin: 3 slew violations left at macro gate SE pins (0.357 ns); 3 root stages; routed skew 74.9 ps SS (own check)
2026-12-22-compact-derivative,cb486ef,signoff,95.2,0,8.6,0,0,25315,21475,scan_en nets repaired again with the case lifted: btbc_1g SIGNOFF PASS 29 checks with --record; 48.92 mW; VDD 2.23% VSS 1.04%; skew 76.4 57.1 47.9 ps SS TT FF
2026-12-22-compact-derivative,cb486ef,signoff,271.2,0,8.6,0,0,25315,21475,btbc (850 MHz on the copied files) SIGNOFF PASS 29 checks with --record; 41.80 mW; VDD 1.90% VSS 0.89%; netlist tree and ports unchanged
2026-12-22-compact-derivative,cb486ef,handoff,,,,,,,,make handoff-3.0: both grades 644 items passed; guard at most 0.874 ps TT; views byte for byte equal but the six constraint files
2026-12-22-derivative-draws,f02e90c+,mutants,,,,,,,,derivative draws default 30/30 19/20 (100); seed 2 29/30 20/20 (21); seed 1 30/30 20/20; release 2.0 copy seed 1 30/30 20/20; coverage 353/353 lines 190/190 branches
2026-12-22-derivative-draws,21c12a0,mutants,,,,,,,,derivative draws seed 3 30/30 20/20; seed 4 30/30 19/20 (107)
2026-12-22-compact-derivative,35b5d78,proof,,,,,,,,"proof-split and proof-gated-read proved by k-induction; damaged copies fail at steps 1 and 5 to 7; proof-bank-engine proved on four RTL copies, damaged fails at step 7"
2026-12-22-compact-derivative,a869644,signoff,,,,,,,,--only power ir on the placed DEF of the derivative (own --out): ERROR on both checks: extraction found no routed net; listed as tool: row ir_placed_trial
2026-12-22-release-3.0,600160a,signoff,,,,,,,,clean checkout: signoff run btbc_1g.toml --release straight after make release-3.0: ERROR frozen: frozen.start: there is no file build/btb_1g/final.def (release 2.0 not yet built); btbc.toml --release SIGNOFF PASS 30 passed in 12.4 min; make release-3.0 now builds release 2.0 as well
2026-12-22-release-3.0,fb719a9,ci,,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: ci 24 passed 0 failed in 923 s (927 s with the installs)"
2026-12-22-release-3.0,600160a,release,95.2,0,8.6,0,0,25315,21475,clean checkout: btbc.toml --release PASS 30 (12.4 min); make signoff exit 0 in 82 min (every released DEF byte for byte; 2.1 1.4 3.0x2 PASS; 1.0-1.2 OPEN on VSS drop); make handoff-3.0 exit 0 (3.9 min); btbc_1g.toml --release after make signoff PASS 30 (10.4 min)
2026-12-22-release-3.0,b4becd0,ci,,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: ci 24 passed 0 failed in 650 s (653 s with the installs)"
2026-12-22-compact-derivative,21c12a0+,flow,,,,,,,,"timing-classes called with BUILD_DIR=build/btbc_1g and no RTL_DIR: synthesis rebuilt from the frozen RTL and the floorplan stopped (no macro bank[0].bank.tag_memory.memory_low); twice; the second stopped an 850 MHz sign-off run, which was made again; grade.mk binds the folder to its sources"
2026-12-22-release-3.0,8cbfb9a+,checks,,,,,,,,damaged inputs: bench-bound-checks-3.0-damaged stopped by the one-hot hit check; floorplan-check-3.0-damaged 8 macros not 12 and 44.17% under 48.0%; power-sources-3.0-damaged differs and refuses a list without VSS
2026-12-22-compact-derivative,846b7fb,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the handoff and proof runs: ci 23 passed 0 failed in 927 s
2026-12-22-release-3.0,0ce3dbc,ci,,,,,,,,".ci/run on a clean clone with an empty HOME, alone on the machine: ci 25 passed 0 failed in 683 s (686 s with the installs)"
2026-12-22-power-recovery,ce3a78c,access,,,,,,,,make access-table: workload at 1.000 ns 7.963 accesses a cycle on release 3.0 and 6.639 on release 3.1; random seed 1 6.245 and 4.424; no edge without a cause after the per-half tag write fix (310 before)
2026-12-22-power-recovery,ce3a78c,signoff,94.1,0,9.4,0,0,25315,22007,first release 3.1 layout with release 3.0's clock settings: whole sign-off FAIL on record alone (build/signoff/s31_try1); 45.34 mW at 1 GHz and 38.75 mW at 850 MHz; skew 70.2 after the tree and 67.8 51.4 42.9 ps routed
2026-12-22-power-recovery,ce3a78c+,cts,,,,,,,,clock runs on release 3.0's RTL in build/skew_a to skew_g: retune on extracted wires alone 68.4 ps routed; with fast guard at the mean and BUFx12f feeds 60.5 after the tree and 61.2 ps routed SS; hold buffers 905 to 1078
2026-12-22-power-recovery,af4371f,signoff,82.2,0,9.4,0,0,25315,21926,btbc_3_1_1g SIGNOFF PASS 29 checks with --record; 45.30 mW; VDD 2.09% VSS 0.95% at SS; skew 58.2 after the tree and 57.5 42.7 35.3 ps routed SS TT FF; 939 hold buffers
2026-12-22-power-recovery,af4371f,signoff,258.2,0,9.4,0,0,25315,21926,btbc_3_1 (850 MHz on the copied files) SIGNOFF PASS 29 checks with --record; 38.72 mW; VDD 1.78% VSS 0.81%; netlist tree and ports unchanged
2026-12-22-power-recovery,af4371f,handoff,,,,,,,,make handoff-views of both grades of release 3.1: 644 items passed each; guard at most 0.737 ps SS; clock insertion 217.3 ps SS (236.4 in release 3.0)
2026-12-22-power-recovery,ce3a78c,mutants,,,,,,,,draws on release 3.1 RTL: default 28 of 30 and 18 of 20 (survivors 24 26 99 100); --seed 2 29 of 30 and 20 of 20 (survivor 23); coverage 359 of 359 lines and 200 of 200 branches
2026-12-22-power-recovery,95131ff,proof,,,,,,,,proof-ports proved by k-induction depth 1 in 170 s (Z3); 5 damaged copies fail at steps 3 to 8; proof-ports-mutants proves 24 99a 99b 26a 26b and its damaged run fails
2026-12-22-power-recovery,dcb7346,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the release run of 3.1: ci 27 passed 0 failed in 1220 s
2026-12-22-power-recovery,26d328a,trace,,,,,,,,make port-arrivals-3.1 on the final layouts of 3.0 and 3.1 rebuilt from dcb7346: port registers of update_target redirect_return update_pc redirect_target 4.0 to 5.0 ps later against the mean at FF; their port hold buffers 477 to 643; port-arrivals-3.1-damaged fails on both damaged inputs
2026-12-22-release-3.1,dcb7346,release,82.2,0,9.4,0,0,25315,21926,"clean checkout: make release-3.1 exit 0 (149 s); btbc_3_1_1g.toml and btbc_3_1.toml --release PASS 30 each; make handoff-3.1 exit 0 (644 items each); make signoff second run on a new machine exit 2 in 4.9 h: every released DEF byte for byte, 2.0 1.3 3.0x2 3.1x2 PASS, 1.0-1.2 OPEN on VSS drop; three proof runs out of 900 s (tags of 3.0 RTL, proof-ports, clean tag run of frozen RTL)"
2026-12-22-release-3.1,5214308,proof,,,,,,,,"reruns on the new machine: proof-ports 818 s alone; proof-bank on 3.0 RTL tags 795 s slots 405 s; clean tag run of frozen RTL 2104 s alone and 1670 s in CI of 5214308; limits 40 min (5214308) and 90 min for the clean tag run (3313be3)"
2026-12-22-release-3.1,5214308,ci,,,,,,,,".ci/run on a clean clone with an empty HOME on the new machine, beside single proof runs: ci 27 passed 0 failed in 3930 s; proof-ports 925 s, clean tag run of the frozen RTL 1670 s"
2026-12-23-feed-pattern,dcb7346,check,,,,,,,,"checks/feed_pattern.py on release 3.1 as released (grid of make release-3.1 at dcb7346, signoff/btbc.power.toml): FAIL 30 faults, 16 VSS points (36, 4) um off the VDD lattice and 14 pattern points not sources; release 2.0's grid and points PASS"
2026-12-23-feed-pattern,f5fd42f+,ir,,,,,,,,"signoff --only power,ir at 1 GHz: A dcb7346's layout with points VDD (10, 30) VSS (30, 10) VDD 2.09% VSS 2.43%; B1 new grid, same points, row straps beside each net's rows VDD 1.59% VSS 1.57%; B2 VDD (10, 14) VSS (30, 34) VDD 1.76% VSS 1.28%; dcb7346's grid lacks the VDD strap 1.2 um above each VDD row (overlaps a VSS strap), B1 and B2 have it"
2026-12-23-feed-pattern,e4abee4,signoff,87.5,0,6.4,0,0,25315,21973,btbc_3_1_1g SIGNOFF PASS 29 checks with --record; 45.34 mW; VDD 1.59% VSS 1.57% at SS from the points on the chip's pattern; final DEF 7376be61 GDS 635c8809; skew 57.7 after the tree and 61.0 44.0 38.4 ps routed SS TT FF; 1038 hold buffers
2026-12-23-feed-pattern,e4abee4,signoff,263.5,0,6.4,0,0,25315,21973,btbc_3_1 (850 MHz on the copied files) SIGNOFF PASS 29 checks with --record; 38.75 mW; VDD 1.35% VSS 1.34%
2026-12-23-feed-pattern,e4abee4,checks,,,,,,,,"grade-3.1-checks with feed-pattern, release-3.1-damaged, gds-damaged, floorplan-die-3.1-damaged, gds-layers, scan-shift, clock-skew, hold-classes and damaged runs passed; handoff-3.1 644 items each, guard 0.549 ps SS; release-1.0 and release-3.0 rebuilt 1.0 2.0 3.0 byte for byte"
2026-12-23-feed-pattern,b9c0158,release,87.5,0,6.4,0,0,25315,21973,"clean checkout: make release-3.1 exit 0 (536 s, releases 2.0 3.0 3.1 byte for byte); btbc_3_1_1g.toml and btbc_3_1.toml --release SIGNOFF PASS 30 each (33 min side by side); make handoff-3.1 exit 0 (644 items each, guard 0.549 ps SS)"
2026-12-23-feed-pattern,b9c0158,ci,,,,,,,,".ci/run on a clean clone with an empty HOME beside the release run: ci 28 passed 0 failed in 3212 s (3222 s with installs)"
2026-12-23-feed-pattern,6bc1798+,pdn,,,,,,,,"grid stage checks its row straps: make pdn-straps-damaged stops on the frozen floorplan with a VDD row strap at +19.6 um (left out at 39.60 and 79.60 um); make release-1.0 release-3.1 rebuilt 1.0 2.0 3.0 3.1 byte for byte, release 3.0 with its two listed VDD straps left out"
2026-12-23-feed-pattern,94de7c4,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: ci 28 passed 0 failed in 2813 s; beside it make release-1.0 release-3.1 on another clean clone rebuilt 1.0 2.0 3.0 3.1 byte for byte (571 s)"
2026-12-23-feed-pattern,f5fd42f,release,,,,,,,,"FAILED: make -j3 release-3.1 with an empty build/: three sub-makes derived the platform at once (derive_stack: [Errno 17] File exists; no rule for fakeram_256x64.lef); passed after make platform alone; fixed after ab4d73e by a tech LEF prerequisite on release-1.0 and grade-2.0/3.0/3.1 (make -j3 release-3.1 from an empty platform: one derivation, 2.0 3.0 3.1 byte for byte)"
2026-12-23-feed-pattern,b76873b,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: ci 28 passed 0 failed in 2646 s (2653 s with installs); pdn-straps-damaged stopped on the strap left out and on the own VSS points"
2026-12-23-specification-sentences,2f06b53,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: ci 28 passed 0 failed in 3204 s (3212 s with installs); the commit changes two sentences of the Specification only"

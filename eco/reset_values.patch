Release 1.2's configuration change: the configuration registers reset to the planned physics setting
(inner_r2 1, outer_r2 10, rho 6, alpha 26; were 1, 9, 0, 32), with the model, the bench's test=reset
runs that read the reset configuration, and the model's cases generated again by model/gen_cases.py.
make eco-sources applies it to a copy of rtl, tb, model and tests.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -92,11 +92,13 @@
         for lane in lanes:
             lane.end()
 
-    # EVENT 0: reset values, tile corners, map edges, off the map
+    # EVENT 0: reset values and their threshold edges, tile corners, map edges, off the map
     towers = random_map(rng, 63)
     corners = [(e, p) for e in CORNER_ETA for p in CORNER_PHI]
     lanes[0].config(ADDRESS_ALPHA, 100)
     lanes[1].config(ADDRESS_ALPHA, 48)
+    add_edges(lanes[0], towers, config, [(12, 12), (3, 29)])
+    add_edges(lanes[1], towers, config, [(20, 4), (6, 35)])
     for k, (eta, phi) in enumerate(corners):
         lanes[k % 2].candidate(rng.randint(0, 1600), eta, phi)
     lanes[0].config(ADDRESS_OUTER_R2, 7)
diff -ruN a/model/iso_model.py b/model/iso_model.py
--- a/model/iso_model.py
+++ b/model/iso_model.py
@@ -35,9 +35,9 @@
 @dataclass(frozen=True)
 class Config:
     inner_r2: int = 1
-    outer_r2: int = 9
-    rho: int = 0
-    alpha: int = 32
+    outer_r2: int = 10
+    rho: int = 6
+    alpha: int = 26
 
 
 RESET_CONFIG = Config()
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -96,11 +96,11 @@
 
 def test_stored_values():
     packets = [config_packet(0, 16), config_packet(1, 0xFFFF), config_packet(2, 0x1FF), config_packet(5, 3)]
-    assert model.next_config(model.RESET_CONFIG, packets, []) == Config(15, 15, 0xFF, 32)
+    assert model.next_config(model.RESET_CONFIG, packets, []) == Config(15, 15, 0xFF, 26)
 
 
 def test_configuration_takes_effect_next_event():
-    towers = [[(1, 0)] * COLUMNS for _ in range(model.MAP_ETA)]
+    towers = [[(10, 0)] * COLUMNS for _ in range(model.MAP_ETA)]
     beats = model.map_to_beats(towers) * 3
     lane0 = [
         model.encode_candidate(0, 12, 12, 1),
@@ -113,8 +113,8 @@
     ]
     lane1 = [model.encode_end(), model.encode_config(0, 2), model.encode_end(), model.encode_end()]
     results0, results1, configs = model.run(beats, lane0, lane1)
-    assert configs == [Config(1, 9, 0, 32), Config(1, 15, 0, 32), Config(2, 15, 0, 32)]
-    assert results0 == [[(1, 0, 28), (2, 0, 28)], [(3, 0, 44)], []]
+    assert configs == [Config(1, 10, 6, 26), Config(1, 15, 6, 26), Config(2, 15, 6, 26)]
+    assert results0 == [[(1, 0, 144), (2, 0, 144)], [(3, 0, 176)], []]
     assert results1 == [[], [], []]
 
 
diff -ruN a/rtl/iso_config.sv b/rtl/iso_config.sv
--- a/rtl/iso_config.sv
+++ b/rtl/iso_config.sv
@@ -23,9 +23,9 @@
 
   // RESET SETTING
   localparam logic [RADIUS_BITS-1:0] RESET_INNER_R2 = 4'd1;
-  localparam logic [RADIUS_BITS-1:0] RESET_OUTER_R2 = 4'd9;
-  localparam logic [RHO_BITS-1:0] RESET_RHO = 8'd0;
-  localparam logic [ALPHA_BITS-1:0] RESET_ALPHA = 8'd32;
+  localparam logic [RADIUS_BITS-1:0] RESET_OUTER_R2 = 4'd10;
+  localparam logic [RHO_BITS-1:0] RESET_RHO = 8'd6;
+  localparam logic [ALPHA_BITS-1:0] RESET_ALPHA = 8'd26;
 
   logic [1:0][RADIUS_BITS-1:0] radius_value;
   logic [REGISTERS-1:0] lane0_write;
diff -ruN a/tb/hallstatt_iso_tb.sv b/tb/hallstatt_iso_tb.sv
--- a/tb/hallstatt_iso_tb.sv
+++ b/tb/hallstatt_iso_tb.sv
@@ -296,23 +296,21 @@
       end
     endfunction
 
-    // Finds the pt at which the flag turns, from the source map and the intended configuration.
-    function int boundary_pt(int event_index, int eta, int phi);
-      int setting [4];
+    // Finds the pt at which the flag turns on one source map.
+    function int boundary_pt(int map_index, int setting [4], int eta, int phi);
       int low;
       int high;
       logic [RESULT_BITS-1:0] result;
-      intended_config(event_index, setting);
       low = 0;
       high = 16383;
-      result = isolation(source_maps, event_index, setting, high, eta, phi, 0);
+      result = isolation(source_maps, map_index, setting, high, eta, phi, 0);
       if (!result[16]) begin
         return -1;
       end
       while (low < high) begin
         int middle;
         middle = (low + high) / 2;
-        result = isolation(source_maps, event_index, setting, middle, eta, phi, 0);
+        result = isolation(source_maps, map_index, setting, middle, eta, phi, 0);
         if (result[16]) begin
           high = middle;
         end
@@ -324,9 +322,9 @@
     endfunction
 
     // Pushes a candidate just isolated and one just not, where the map allows.
-    function void push_boundary_pair(int lane, int event_index, int eta, int phi);
+    function void push_pair_at(int lane, int map_index, int setting [4], int eta, int phi);
       int pt;
-      pt = boundary_pt(event_index, eta, phi);
+      pt = boundary_pt(map_index, setting, eta, phi);
       if (pt > 0) begin
         push_candidate(lane, pt, eta, phi);
         push_candidate(lane, pt - 1, eta, phi);
@@ -336,6 +334,13 @@
       end
     endfunction
 
+    // The generator's events follow its maps, with no reset between.
+    function void push_boundary_pair(int lane, int event_index, int eta, int phi);
+      int setting [4];
+      intended_config(event_index, setting);
+      push_pair_at(lane, event_index, setting, eta, phi);
+    endfunction
+
     function int urand(int low, int high);
       return int'($urandom_range(high, low));
     endfunction
@@ -343,9 +348,9 @@
     function int reset_value(int address);
       case (address)
         0: return 1;
-        1: return 9;
-        2: return 0;
-        default: return 32;
+        1: return 10;
+        2: return 6;
+        default: return 26;
       endcase
     endfunction
 
@@ -466,6 +471,33 @@
       push_candidates(1, 6, PLACE_OFF_MAP);
     endfunction
 
+    // An event on a new map with its flag edges taken at the given setting. Small pt keeps iso above
+    // zero, so that rho and the radii show in the sums.
+    function void setting_event(int setting [4]);
+      int map_index;
+      push_map(MAP_SPARSE);
+      map_index = source_maps.size() / EVENT_BEATS - 1;
+      for (int lane = 0; lane < 2; lane++) begin
+        for (int k = 0; k < 6; k++) begin
+          int eta;
+          int phi;
+          place(PLACE_UNIFORM, eta, phi);
+          push_candidate(lane, urand(0, 63), eta, phi);
+          place(PLACE_UNIFORM, eta, phi);
+          push_pair_at(lane, map_index, setting, eta, phi);
+        end
+        push_end(lane);
+      end
+    endfunction
+
+    function void reset_setting_event();
+      int setting [4];
+      for (int a = 0; a < 4; a++) begin
+        setting[a] = reset_value(a);
+      end
+      setting_event(setting);
+    endfunction
+
     function void random_traffic(int events);
       for (int e = 0; e < events; e++) begin
         push_map(MAP_DENSE);
@@ -1794,11 +1826,20 @@
     int offset;
     int marker;
     int source_base;
-    watchdog_edges = 16000;
+    int waited;
+    int written [2][2][4] = '{'{'{0, 15, 20, 90}, '{2, 13, 21, 91}}, '{'{1, 5, 30, 150}, '{3, 8, 31, 151}}};
+    int lane0_alone [4] = '{0, 5, 40, 60};
+    watchdog_edges = 18000;
     verbose_resets = 1'b1;
     set_sinks(100);
     start_run();
 
+    // RESET SETTING, NO CONFIGURATION PACKETS
+    // The second event shows the pending set's reset values, copied at the end of the first.
+    source.reset_setting_event();
+    source.reset_setting_event();
+    drain();
+
     // RANDOM START STATES, MINIMUM AND LONGER RESETS
     for (int trial = 0; trial < 6; trial++) begin
       tower_fill_until = 1 << 30;
@@ -1936,6 +1977,50 @@
     end
     tower_fill_until = 1 << 30;
     drain();
+
+    // RESET IN MID-TRAFFIC RESTORES THE RESET SETTING
+    // Event 1 runs on the values written in event 0 while both lanes write others into the pending
+    // set, and the reset comes in its QUERY with candidates in flight. An outer radius of 11 or 12
+    // selects the same towers as 10, so the pending value is 8. After the reset, two events send no
+    // configuration, or lane 0 alone writes in the first, which lane 1's writes before the reset
+    // must not block.
+    for (int variant = 0; variant < 2; variant++) begin
+      apply_reset(RESET_MINIMUM, 1'b1);
+      tower_fill_until = 0;
+      for (int e = 0; e < 2; e++) begin
+        source.push_map(MAP_SPARSE);
+        for (int lane = 0; lane < 2; lane++) begin
+          for (int a = 0; a < 4; a++) begin
+            source.push_packet(lane, source.config_word(a, written[e][lane][a]));
+          end
+          source.push_candidates(lane, e == 0 ? 10 : 40, PLACE_UNIFORM);
+          source.push_end(lane);
+        end
+      end
+      wait_phase(PHASE_QUERY, 1);
+      waited = 0;
+      while (!(config_write[0].exists(7) && config_write[1].exists(7)) && waited < 100) begin
+        @(negedge clk_core);
+        waited++;
+      end
+      cycles(8);
+      if (waited >= 100 || outstanding() == 0) begin
+        fail("mid-traffic reset: the pending writes of event 1 or its candidates in flight are missing");
+      end
+      reset_now(RESET_MINIMUM, 1'b1);
+      if (variant == 0) begin
+        source.reset_setting_event();
+        source.reset_setting_event();
+      end
+      else begin
+        for (int a = 0; a < 4; a++) begin
+          source.push_packet(0, source.config_word(a, lane0_alone[a]));
+        end
+        source.reset_setting_event();
+        source.setting_event(lane0_alone);
+      end
+      drain();
+    end
   endtask
 
   // CONTENTION
@@ -2080,6 +2165,7 @@
   logic [RESULT_BITS-1:0] case_res1 [0:CASE_PACKETS-1];
 
   task automatic run_cases();
+    string case_folder;
     int events;
     int count [5];
     int beats;
@@ -2088,12 +2174,16 @@
     for (int k = 0; k < 6; k++) begin
       case_meta[k] = '0;
     end
-    $readmemh("tests/cases/model_meta.hex", case_meta);
-    $readmemh("tests/cases/model_towers.hex", case_towers);
-    $readmemh("tests/cases/model_lane0.hex", case_lane0);
-    $readmemh("tests/cases/model_lane1.hex", case_lane1);
-    $readmemh("tests/cases/model_res0.hex", case_res0);
-    $readmemh("tests/cases/model_res1.hex", case_res1);
+    // A copy of the bench reads the cases of its own copy (+cases=FOLDER).
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
+    $readmemh({case_folder, "/model_meta.hex"}, case_meta);
+    $readmemh({case_folder, "/model_towers.hex"}, case_towers);
+    $readmemh({case_folder, "/model_lane0.hex"}, case_lane0);
+    $readmemh({case_folder, "/model_lane1.hex"}, case_lane1);
+    $readmemh({case_folder, "/model_res0.hex"}, case_res0);
+    $readmemh({case_folder, "/model_res1.hex"}, case_res1);
     events = int'(case_meta[0]);
     for (int k = 0; k < 4; k++) begin
       count[k] = int'(case_meta[k + 1]);
diff -ruN a/tests/cases/model_lane0.hex b/tests/cases/model_lane0.hex
--- a/tests/cases/model_lane0.hex
+++ b/tests/cases/model_lane0.hex
@@ -1,196 +1,201 @@
 // generated by model/gen_cases.py
 4dbed3950064
-0351392013a1
-03b13a6035eb
-051b3ba0448c
-01a3412066e1
-018342609402
-005c43a0bef9
-00a77920ce77
-05777a60e9a1
-00587ba11116
-007e81213a66
-01cd826156f5
-001a83a16874
-470b350b0007
-d72577087a40
-00cf0001912f
-037804e1b3c9
-05a5b801ca25
-0300bce1ecd7
-047901a20666
-0367ba622f3d
-03bc58025576
-040a64e27b35
-42f3a9d80000
-452029300003
-480b05d80009
-92318ebb0667
-03ac0a4282c1
-06857b82b81e
-03c62cc2dfa7
-05f353e2e4d4
-01db84c31e81
-05a389e3342d
-04892cc347e0
-015d304367a0
-052e2a238d42
-07caac63ab98
-05164163de25
-01cd0123f82e
-049f33241bb6
-07446a442bcf
-0263a8445d70
-02ae82447241
-0ffe61849739
-0fff6184b1df
-0e6d1ba4dda7
-0e6c1ba4ef7d
-117da0850244
-117ca0853bfd
-47b98b5e0000
-7f78f1df0003
-c7473df37ec5
-ac82d336f3fa
-017559855c8f
-024960056b73
-021620c59ad6
-00ee7065a8b9
-01a1b4a5c94c
-00832a85e109
-023f2866169b
-01bc7c6630fe
-01ec10464d92
-01c004e66932
-016e7b8682d3
-00146386bb5c
-022050a6dce0
-000d0166f603
-00b869e71cea
-0084328720aa
-011134075e16
-009eb9877de4
-00f6892784ca
-01d06a67ad35
-0064d067d0aa
-4272b1990009
-442e70870020
-b138558fdd0f
-18f18027ef4b
-27880ca816dd
-34d018282a07
-241900c85fbf
-0d6aab687778
-1d9ba18887c4
-13889308a655
-161bab48db01
-34693b88e66d
-3f74810913d0
-4590abd71234
-497d4f590100
-b7c2035cf372
-004460693b95
-00236189472f
-000b6289721a
-002d63899a23
-3fff10a9be0f
-033238a9d688
-3fff1229ff3b
-00e53a2a1a14
-0000f80a29d7
-4296a7bc0001
-4eb6391d0000
-9e0833c565f8
-03aa024a4270
-09742cca70e4
-08d94b6a86cb
-05a48c8aae0f
-07fa53aacca1
-0a502c6ae487
-011032cb0f8e
-061702eb2f94
-0663546b4fe9
-04b37b4b7f50
-0492986b8929
-093d9aabb27d
-0b9fa08bdde4
-07a36aabe7f3
-09e7b84c0090
-0b51912c38cf
-04fb934c5dd0
-0500890c7768
-05775a0c8ae8
-02d9582cad3d
-0000b2ecdced
-0000ee4ceab5
+06b661800d45
+06b5618033a1
+07231ba04572
+07241ba06207
+012339208618
+01b83a60a4c1
+03f63ba0decb
+01584120f413
+00f342611762
+027b43a12795
+013a79215d24
+02a67a616d9a
+044a7ba18c5b
+04d08121bec5
+03b88261cb92
+037883a1f3c9
+458037d00007
+f93cd61b5890
+047900020666
+036704e22f3d
+03bcb8025576
+040abce27b35
+059201a288c8
+02f0ba62bd56
+009d5802d2b2
+027f64e2e2c3
+40dea7000000
+45653d150003
+4a900e3b0009
+897d298d3550
+060779431347
+05f353e324d4
+01db84c35e81
+05a389e3742d
+04892cc387e0
+015d3043a7a0
+052e2a23cd42
+07caac63eb98
+051641641e25
+01cd0124382e
+049f33245bb6
+07446a446bcf
+0263a8449d70
+02ae8244b241
+00c67b24d116
+021869a4ff42
+100f61850c84
+101061853487
+0e541ba5423e
+0e531ba561a4
+0e551ba593b4
+119ba085bdcc
+119ca085c2ad
+44fb7b500000
+7c3425910003
+fcfe18dc4a1d
+a94cf78537e7
+00075c25e4ac
+006b3b8601ca
+01179b463649
+025149065f09
+00b5b2866109
+023f2866969b
+01bc7c66b0fe
+01ec1046cd92
+01c004e6e932
+016e7b8702d3
+001463873b5c
+022050a75ce0
+000d01677603
+00b869e79cea
+00843287a0aa
+01113407de16
+009eb987fde4
+00f6892804ca
+01d06a682d35
+0215b8e84873
+0064d06878db
+43138c500009
+46662cd50020
+9748ccc96fdb
+3d2f486892bc
+34d01828aa07
+241900c8dfbf
+0d6aab68f778
+1d9ba18907c4
+138893092655
+161bab495b01
+34693b89666d
+3f74810993d0
+33a52c89b315
+46b1193c1234
+497934a50100
+a98b44f44dc0
+000c6069c2f2
+00256189eb5b
+0052628a1e0f
+003c638a3f63
+3fff10aa5688
+03e738aa6f1e
+3fff122a9a14
+013a3a2ab4b5
+0000f80ad5b1
+40cf15970001
+4d683d260000
+af6ed24c9805
+0b69ba4ae270
+09742ccb10e4
+08d94b6b26cb
+05a48c8b4e0f
+07fa53ab6ca1
+0a502c6b8487
+011032cbaf8e
+061702ebcf94
+0663546befe9
+04b37b4c1f50
+0492986c2929
+093d9aac527d
+0b9fa08c7de4
+07a36aac87f3
+09e7b84ca090
+0b51912cd8cf
+04fb934cfdd0
+0500890d1768
+05775a0d2ae8
+02d9582d4d3d
+0000b2ed7ced
+0000ee4d8ab5
 41089ad00000
 4ae5595a0000
 4e48a4b50080
 98a291f9522d
-12ad28ad1e17
-1186936d3551
-1187936d47e6
-12eb4a8d67da
-124b480d8296
-11d374adb5ab
-16e05aadc0cb
-0e55688dfc99
-1e417aee0e54
-16b6b26e306b
-03aaa88e549d
-1f2b694e6b47
-1f0b19ae839c
-11b3102ebd6e
-1c705a4ecd0f
-0f87916ee559
-0368bb8f0c05
-016e3b4f3d9d
-0a1f616f56c1
-1dc73b8f6a4c
-0883a10f8b3e
-03ae90efa224
-1b1f1c2fc2a9
-05880aeff086
-049b331019df
-161839703ff5
-15e90cf0560f
-14a808f07558
-02e213309d2d
-175c5910b143
-09f67010c3c7
-03c832b0f740
-074c29f1130e
-150b3bb12f80
-0edc8011546d
-083e89916a17
-0df514318b48
-14e0a9f1bedb
-08e53bd1d3c2
-16c3a4d1ee25
-0c9b50521e9f
-0a8662122975
-145534525cc9
-1020a8d26528
-0b9a3212943a
-045f69d2a984
-15722bb2d7fb
-0d5b33d2ee59
-0575b8330577
-02d72013388f
-0d5084534e43
-1b7c82d366eb
-1821a4d38b3c
-18b18953a6b9
-10c838d3d9be
-17d959d3fffa
-1c5fbb54029e
-1bc8181433eb
-109041144bdd
-0d2c899463a6
-13c301d4841c
-06e10414a4cb
-0a9cbc74dfe0
-1dac4834e6b4
+12ad28adbe17
+1186936dd551
+1187936de7e6
+12eb4a8e07da
+124b480e2296
+11d374ae55ab
+16e05aae60cb
+0e55688e9c99
+1e417aeeae54
+16b6b26ed06b
+03aaa88ef49d
+1f2b694f0b47
+1f0b19af239c
+11b3102f5d6e
+1c705a4f6d0f
+0f87916f8559
+0368bb8fac05
+016e3b4fdd9d
+0a1f616ff6c1
+1dc73b900a4c
+0883a1102b3e
+03ae90f04224
+1b1f1c3062a9
+05880af09086
+049b3310b9df
+16183970dff5
+15e90cf0f60f
+14a808f11558
+02e213313d2d
+175c59115143
+09f6701163c7
+03c832b19740
+074c29f1b30e
+150b3bb1cf80
+0edc8011f46d
+083e89920a17
+0df514322b48
+14e0a9f25edb
+08e53bd273c2
+16c3a4d28e25
+0c9b5052be9f
+0a866212c975
+14553452fcc9
+1020a8d30528
+0b9a3213343a
+045f69d34984
+15722bb377fb
+0d5b33d38e59
+0575b833a577
+02d72013d88f
+0d508453ee43
+1b7c82d406eb
+1821a4d42b3c
+18b1895446b9
+10c838d479be
+17d959d49ffa
+1c5fbb54a29e
+1bc81814d3eb
+10904114ebdd
+0d2c899503a6
+13c301d5241c
+06e1041544cb
+0a9cbc757fe0
+1dac483586b4
 493d84a30007
 4c76a938000a
 44c5ba4d0006
diff -ruN a/tests/cases/model_lane1.hex b/tests/cases/model_lane1.hex
--- a/tests/cases/model_lane1.hex
+++ b/tests/cases/model_lane1.hex
@@ -1,218 +1,223 @@
 // generated by model/gen_cases.py
 4db2daa60030
-015c39500207
-05453a903df5
-01863bd0505c
-013041507ad8
-03f642909ecb
-015843d0b413
-00f37950d762
-027b7a90e795
-013a7bd11d24
-02a681512d9a
-044a82914c5b
-04d083d17ec5
-448caa12000f
-0592c0b188c8
-02f0d151bd56
-009dd951d2b2
-027ffff1e2c3
-01775512197c
-056f55522b78
-061a557259b0
-063ef61273bd
-e6781508aa76
-487aa5d60005
-4a9030910002
-b4e8b8db4c08
-00c67b329116
-021869b2bf42
-059b2b12d57e
-06563cb2e0c7
-03ca39b3002b
-00792b932a5d
-00fa68934cfe
-04fa58537c16
-045b0af39bfb
-05a60113bfd1
-06419913c524
-02cb0413eacb
-058c12b40c07
-0534b1543763
-027968545eec
-06c441947b4a
-0dec41148860
-0deb4114b2e6
-0ded4114dbee
-10998314ec84
-109883151487
-109a8315223e
-0508001541a4
-0509001573b4
-6455b87b0007
-998b5bf5d84d
-00764375905f
-01c908f5a062
-01e264f5dd96
-01903ad5e471
-00e509b61a72
-017758f62071
-01d7429641c5
-00cc0b166b91
-00cc93b695b3
-0089a356a560
-01463036dc9d
-00906c16e505
-0051a8b71e14
-019e72b7345c
-010271975371
-00b63c377d8a
-0194419784f8
-018d3b37b6db
-02324097d903
-008c6257ef5b
-0064d0781108
-47a4b9ec0004
-aed9998b3571
-33a52c983315
-3a8ab0985287
-3c49b4b87937
-362e88f89f02
-07349878a2be
-283d99f8d24a
-0ee64c58e76d
-2bebbaf90ee0
-0ba730992aef
-1870221940cb
-4292b1f00000
-4deaa81bffff
-9793ac464f3c
-3fff58796f7a
-3fff59998331
-3fff5a99a972
-3fff5b99d488
-263ba8b9ff63
-02dc88ba0049
-260caa3a2423
-02ec8a3a442e
-45a4f9cd0009
-48e0431b00ff
-9683d40e1077
-0baa795a6e20
-0b1db15a9058
-007c789aa1eb
-0745bbbac1dc
-031919bae8ae
-09e263db164a
-0b97b07b2829
-02e83c3b57fa
-08e9739b70bc
-06a4b31b983c
-07da4b1ba0c6
-025e491bd713
-0b52737be0e9
-03f30a3c14ea
-0746207c38ac
-097a4b9c41be
-076f717c600b
-087221fc9d3a
-05834c5cbe7d
-0a3090fccb15
-0000485cf807
-0000ee5d0af8
+070da0900ec4
+070ca09035eb
+070ea0905515
+06e034707df5
+06df3470995c
+06e13470b46e
+04173950c68d
+01833a90f402
+005c3bd11ef9
+00a741512e77
+0577429149a1
+005843d17116
+007e79519a66
+01cd7a91b6f5
+001a7bd1c874
+06168151e465
+00cf8292112f
+05a583d22a25
+459ae547000f
+0177c0b2597c
+056fd1526b78
+061ad95299b0
+063efff2b3bd
+00a85512d33c
+00f55552f79d
+024055731481
+0016f61331d7
+ee3648c5f6bd
+4b4e8ae80005
+48b7f5dd0002
+9d45f01eceef
+059b2b13557e
+06563cb360c7
+03ca39b3802b
+00792b93aa5d
+00fa6893ccfe
+04fa5853fc16
+045b0af41bfb
+05a601143fd1
+064199144524
+02cb04146acb
+058c12b48c07
+0534b154b763
+02796854deec
+06c44194fb4a
+05ce8bd50244
+06ff44b53bee
+0df641155bc7
+0df7411567be
+1219831583a3
+12188315ba66
+121a8315d641
+05560015eb7e
+055700160cc5
+663675c90007
+8240b6a3f7f7
+01b083962179
+007003d64cd3
+01903ad66471
+00e509b69a72
+017758f6a071
+01d74296c1c5
+00cc0b16eb91
+00cc93b715b3
+0089a3572560
+014630375c9d
+00906c176505
+0051a8b79e14
+019e72b7b45c
+01027197d371
+00b63c37fd8a
+0194419804f8
+018d3b3836db
+023240985903
+008c62586f5b
+022198589d25
+0064d078aab1
+46ed949d0004
+9ffcd30bbd8d
+3a8ab098d287
+3c49b4b8f937
+362e88f91f02
+0734987922be
+283d99f9524a
+0ee64c59676d
+2bebbaf98ee0
+0ba73099aaef
+18702219c0cb
+32155bd9e06b
+437c2a390000
+4c13c9fbffff
+b7da0a93cac0
+3fff587a121a
+3fff599a3a23
+3fff5a9a5cea
+3fff5b9a7995
+3593a8ba8049
+008488baa72e
+369daa3ac42e
+01a48a3ae702
+45e08fa60009
+4b50384100ff
+95b244e4212a
+0baa795b0e20
+0b1db15b3058
+007c789b41eb
+0745bbbb61dc
+031919bb88ae
+09e263dbb64a
+0b97b07bc829
+02e83c3bf7fa
+08e9739c10bc
+06a4b31c383c
+07da4b1c40c6
+025e491c7713
+0b52737c80e9
+03f30a3cb4ea
+0746207cd8ac
+097a4b9ce1be
+076f717d000b
+087221fd3d3a
+05834c5d5e7d
+0a3090fd6b15
+0000485d9807
+0000ee5daaf8
 457f08d5000f
 b3d284bd4ec3
-1084707d2951
-1085707d4301
-115d11dd6504
-0f02a93d95bc
-0f03a93db33e
-1a4153fdcec8
-1a52599decdc
-0aa742fe138f
-1745025e276c
-11ff2cde4f43
-064cb97e722a
-138f4cfe9e40
-0b454b3eaa99
-1442091ec1c7
-07f4991ef979
-0bf1ba5f06b8
-01e2125f334b
-15017c9f51dd
-12a979df6c4f
-16c67a9f9ca3
-067081dfb8d5
-10e170ffd452
-01fa10dfe2d1
-16387ae00322
-10af30003c9b
-16ef39c0512d
-0b4a8c806baf
-1833a1409e40
-0e844ce0a7bb
-1e392240c57e
-18500440e6ad
-03ee34c108ee
-113230812e0e
-036f14e15958
-19ee4061701e
-14d590e18a83
-035d2b41b1a4
-1c5c3be1cdae
-06695921fd69
-0252a382139a
-1eb930223562
-0e47ab625ca9
-1cf024027d62
-16ab08c29379
-1354bb82a988
-0b570342c324
-0c364162f220
-1da67ba31097
-07d63a233b74
-1f110a035ac2
-015e18437a20
-187923039b46
-1b6e3ce3a7e0
-02df5963d5d7
-09181943e15b
-18400aa412c3
-1a1b9144390c
-1daf0b4442ef
-0aa791c46281
-159733e49c92
-15d89be4bcda
-16e82244d5af
-13d8aa24e1c3
-11d373850d88
+1084707dc951
+1085707de301
+115d11de0504
+0f02a93e35bc
+0f03a93e533e
+1a4153fe6ec8
+1a52599e8cdc
+0aa742feb38f
+1745025ec76c
+11ff2cdeef43
+064cb97f122a
+138f4cff3e40
+0b454b3f4a99
+1442091f61c7
+07f4991f9979
+0bf1ba5fa6b8
+01e2125fd34b
+15017c9ff1dd
+12a979c00c4f
+16c67a803ca3
+067081c058d5
+10e170e07452
+01fa10c082d1
+16387ae0a322
+10af3000dc9b
+16ef39c0f12d
+0b4a8c810baf
+1833a1413e40
+0e844ce147bb
+1e392241657e
+1850044186ad
+03ee34c1a8ee
+11323081ce0e
+036f14e1f958
+19ee4062101e
+14d590e22a83
+035d2b4251a4
+1c5c3be26dae
+066959229d69
+0252a382b39a
+1eb93022d562
+0e47ab62fca9
+1cf024031d62
+16ab08c33379
+1354bb834988
+0b5703436324
+0c3641639220
+1da67ba3b097
+07d63a23db74
+1f110a03fac2
+015e18441a20
+187923043b46
+1b6e3ce447e0
+02df596475d7
+09181944815b
+18400aa4b2c3
+1a1b9144d90c
+1daf0b44e2ef
+0aa791c50281
+159733e53c92
+15d89be55cda
+16e8224575af
+13d8aa2581c3
+11d37385ad88
 4e10059c00c8
 40d6ef5e0002
 b5c17154cc0d
-0069a28534fb
-0248b025483e
-05220bc56d85
-021b2c858b36
-04ce3485b3c0
-04cd2a05d8d1
-021a1bc5e13b
-014f42e61c9e
-03cd0ce6304a
-01183b065205
-05169a867857
-02e544269278
-00044886b5d7
-02aeb906c78d
-0572b886f357
-00b2388715e1
-05db04873923
-03e09a8751f1
-0417b8477900
-028771a79d7a
-00fd0b67a10e
-01a881a7db74
-0336a827e6ee
-000981c8138b
+0069a285d4fb
+0248b025e83e
+05220bc60d85
+021b2c862b36
+04ce348653c0
+04cd2a0678d1
+021a1bc6813b
+014f42e6bc9e
+03cd0ce6d04a
+01183b06f205
+05169a871857
+02e544273278
+0004488755d7
+02aeb907678d
+0572b8879357
+00b23887b5e1
+05db0487d923
+03e09a87f1f1
+0417b8481900
+028771a83d7a
+00fd0b68410e
+01a881a87b74
+0336a82886ee
+000981c8b38b
 e39cbe1ae5d3
-0566bbe8353c
+0566bbe8d53c
 99b8a2d8ce51
diff -ruN a/tests/cases/model_meta.hex b/tests/cases/model_meta.hex
--- a/tests/cases/model_meta.hex
+++ b/tests/cases/model_meta.hex
@@ -1,7 +1,7 @@
 // generated by model/gen_cases.py
 00000008
-000000c6
-000000d9
-000000a8
-000000c2
+000000cb
+000000de
+000000ad
+000000c7
 000003c0
diff -ruN a/tests/cases/model_res0.hex b/tests/cases/model_res0.hex
--- a/tests/cases/model_res0.hex
+++ b/tests/cases/model_res0.hex
@@ -1,69 +1,69 @@
 // generated by model/gen_cases.py
-000043a
-00203a2
-004018a
-006054d
-0080597
-00a06d7
-00c066d
-00f0116
-0100662
-0120661
-01404d0
-0160706
-018017f
-01b0000
-01d0000
-01f0000
+001015c
+002015d
+0050173
+0070172
+0080793
+00a0692
+00c03bf
+00e074a
+01006d7
+01205e8
+01406d9
+016054f
+01803c8
+01a0313
+01c0372
+01e04cf
 0210000
-0220140
-0250021
+0230000
+0250000
 0270000
-0280b8e
-02a11f1
-02c0c9b
-02e116c
-0300ebc
-0320f17
-0340bd8
-03610f6
-0381035
-03a0bef
-03c0e1c
-03e0cb8
-0400f5d
-0420cd1
-0440fdb
-0461228
-04905ff
-04b05fe
-04d0568
-04e0569
-051068e
-052068f
-0550000
-0570000
-0590000
-05b0019
-05d0000
-05e00ef
-0610000
-0630000
+0290000
+02a0206
+02c0429
+02e00e2
+0300f1c
+03211cd
+0340faf
+036100e
+0380aaf
+03a113b
+03c0f2a
+03e0b80
+0400fc6
+0420a67
+0440fa5
+0460cda
+048102e
+04a11c1
+04c17b0
+04e13ce
+0500606
+0530605
+055055f
+0560560
+059055e
+05b069a
+05d0699
+05e00d3
+06000f5
+063004f
 0650000
-0670000
+0660058
 0690000
-06a00ec
+06b0000
 06d0000
-06e0119
+06f0000
 0710000
-0730000
+0720174
 0750000
-0760055
-0790000
-07b0000
-07d0000
-07f0000
-0810000
+07600c2
+07800d8
+07b0029
+07c008a
+07f0035
+080006b
 0830000
 0850000
 0870000
@@ -72,98 +72,103 @@
 08d0000
 08f0000
 0910000
-092ffff
-094ffff
-096ffff
-098ffff
+0930000
+0950000
+0970000
+0990000
 09b0000
-09c96cf
-09f0000
-0a098f5
-0a30000
+09cffff
+09effff
+0a0ffff
+0a2ffff
 0a50000
-0a70000
+0a6961b
 0a90000
-0aa027d
+0aa988f
 0ad0000
 0af0000
-0b008e1
+0b10000
 0b30000
-0b50000
-0b6006e
+0b4018b
+0b70000
 0b90000
-0bb0000
+0ba06d2
 0bd0000
 0bf0000
-0c10000
+0c00319
 0c30000
-0c40078
-0c601af
-0c802fa
-0ca031d
-0cc068e
-0cf0000
-0d112ad
-0d21187
-0d51186
-0d712eb
-0d90131
-0db1030
-0dd1090
-0de1139
-0e106a9
-0e3052e
-0e41d8b
-0e7017d
-0e905ba
-0eb06a1
-0ed0813
-0ee1181
-0f01089
-0f22034
-0f41937
-0f703d6
-0f81a09
-0fa1e06
-0fd0baf
-0fe15ba
-1001f56
-1030e0e
-1050000
-107087e
-1081ca2
-10b0a28
-10d0957
-10e1f92
-1101e93
-1130e08
-1150432
-116170d
-11814ad
-11b0c46
-11c1a4a
-11f00f5
-120125b
-122197b
-1251178
-12610a8
-12817db
-12a1ee3
-12d0d98
-12e156c
-1300a06
-13211ed
-13411c5
-1370785
-1390000
-13b066f
-13c147a
-13f0a42
-1410000
+0c40114
+0c70000
+0c90000
+0cb0000
+0cd0000
+0ce00a1
+0d00462
+0d2011a
+0d4017b
+0d60730
+0d90000
+0db12ad
+0dc1187
+0df1186
+0e112eb
+0e30131
+0e51030
+0e71090
+0e81139
+0eb06a9
+0ed052e
+0ee1d8b
+0f1017d
+0f305ba
+0f506a1
+0f70813
+0f81181
+0fa1089
+0fc2034
+0fe1937
+10103d6
+1021a09
+1041e06
+1070baf
+10815ba
+10a1f56
+10d0e0e
+10f0000
+111087e
+1121ca2
+1150a28
+1170957
+1181f92
+11a1e93
+11d0e08
+11f0432
+120170d
+12214ad
+1250c46
+1261a4a
+12900f5
+12a125b
+12c197b
+12f1178
+13010a8
+13217db
+1341ee3
+1370d98
+138156c
+13a0a06
+13c11ed
+13e11c5
+1410785
 1430000
-1441301
-146121f
-1490348
-14a10db
-14d0a61
-14f0000
+145066f
+146147a
+1490a42
+14b0000
+14d0000
+14e1301
+150121f
+1530348
+15410db
+1570a61
+1590000
diff -ruN a/tests/cases/model_res1.hex b/tests/cases/model_res1.hex
--- a/tests/cases/model_res1.hex
+++ b/tests/cases/model_res1.hex
@@ -1,72 +1,72 @@
 // generated by model/gen_cases.py
-10005d4
-10300ed
-1040565
-1060610
-10802d0
-10a0636
-10c05f1
-10e0409
-11005ba
-112044d
-11402a7
-1160217
-1190000
-11b0000
-11d0000
-11f0000
-1200076
-1230000
-1250000
+101016e
+102016f
+105016d
+1070165
+1080166
+10b0164
+10c0472
+10e0610
+110081b
+1120799
+1140241
+116084f
+11807a3
+11a0650
+11c080b
+11e0216
+12006e6
+1220212
+124026f
 1270000
-12816a8
-12a148e
-12c0d7d
-12e0cca
-1301162
-1321382
-1341355
-1360c66
-1380ac0
-13a0939
-13c11a9
-13e0895
-1400cd0
-1420c7e
-1441056
-1460d39
-1490538
-14a0539
-14d0537
-14f0639
-150063a
-1530638
-15501e3
-15701e2
-1580041
-15b0000
-15d0000
-15f0000
-1610002
+1290000
+12b0000
+12c0205
+12f0000
+1310000
+1330000
+1340fc4
+1360bd8
+13810a0
+13a1437
+13c13ba
+13e0d0d
+1400b69
+1420870
+1440efe
+1460a98
+1480c16
+14a0c4e
+14c0f9d
+14e0f24
+1500fe6
+1520ae1
+155053c
+157053b
+15906c9
+15a06ca
+15d06c8
+15f0200
+16101ff
 1630000
-1650000
+16400ce
 1670000
-16800cc
-16a00b6
+16800c3
+16b0000
 16d0000
-16e0107
-170006a
-1730000
-17400a1
-177003e
-179002f
+16f0000
+1710000
+1720130
+1750000
+176003b
+179000d
 17b0000
-17d0000
-17e00f4
+17d003f
+17e0048
 1810000
 1830000
 1850000
-1870000
+18600e8
 1890000
 18b0000
 18d0000
@@ -74,122 +74,127 @@
 1910000
 1930000
 1950000
-196ffff
-198ffff
-19affff
-19cffff
+1970000
+1990000
+19b0000
+19d0000
 19f0000
-1a05f8a
-1a30000
-1a45fec
-1a70000
+1a0ffff
+1a2ffff
+1a4ffff
+1a6ffff
 1a90000
-1aa03ae
+1aa61e9
 1ad0000
-1ae0104
+1ae6131
 1b10000
 1b30000
-1b4014e
+1b404c4
 1b70000
-1b8008c
+1b90000
 1bb0000
 1bd0000
-1bf0000
+1be01c5
 1c10000
-1c30000
+1c200d2
 1c50000
 1c70000
 1c90000
 1cb0000
 1cd0000
-1ce059b
+1cf0000
 1d10000
-1d21085
-1d51084
-1d7115d
-1d80f03
-1db0f02
-1dd0aa7
-1df09c4
-1e018d8
-1e30000
-1e50a4a
-1e60ea7
-1e903c0
-1ea1b2e
-1ed08c1
-1ee1958
-1f10a31
-1f2214a
-1f50dbe
-1f70d8e
-1f90d8b
-1fa19d5
-1fd0f9d
-1fe20a4
-0010eb2
-0030392
-0050934
-00614c4
-00907b4
-00b08cb
-00d0750
-00f0000
-01018a3
-0121481
-014111a
-0170a01
-0190cdf
-01a1eef
-01d0707
-01e1b7e
-0201f46
-0230000
-0240eca
-0270851
-02905ac
-02b009d
-02d0819
-02e182c
-0310514
-0321902
-0350000
-03620cf
-0390c69
-03b0000
-03c2050
-03e1e24
-04102ec
-04305ad
+1d30000
+1d50000
+1d70000
+1d804d4
+1db0000
+1dc1085
+1df1084
+1e1115d
+1e20f03
+1e50f02
+1e70aa7
+1e909c4
+1ea18d8
+1ed0000
+1ef0a4a
+1f00ea7
+1f303c0
+1f41b2e
+1f708c1
+1f81958
+1fb0a31
+1fc214a
+1ff0dbe
+0010d8e
+0030d8b
+00419d5
+0070f9d
+00820a4
+00b0eb2
+00d0392
+00f0934
+01014c4
+01307b4
+01508cb
+0170750
+0190000
+01a18a3
+01c1481
+01e111a
+0210a01
+0230cdf
+0241eef
+0270707
+0281b7e
+02a1f46
+02d0000
+02e0eca
+0310851
+03305ac
+035009d
+0370819
+038182c
+03b0514
+03c1902
+03f0000
+04020cf
+0430c69
 0450000
-0461742
-0490d48
-04b0a95
-04d0ea1
-04f0d9f
-05012c5
-0520517
-05500b7
-0570000
-058039a
-05b0132
-05d00fe
-05e03a5
-0600479
-0630000
-064048b
-06700b2
-06901ae
-06a0560
-06d0018
-06f0000
-07004ba
-0730000
-07501e8
-0770000
-079031c
-07a03f9
-07c036f
-07f0107
-080061d
-0830000
+0462050
+0481e24
+04b02ec
+04d05ad
+04f0000
+0501742
+0530d48
+0550a95
+0570ea1
+0590d9f
+05a12c5
+05c0517
+05f00b7
+0610000
+062039a
+0650132
+06700fe
+06803a5
+06a0479
+06d0000
+06e048b
+07100b2
+07301ae
+0740560
+0770018
+0790000
+07a04ba
+07d0000
+07f01e8
+0810000
+083031c
+08403f9
+086036f
+0890107
+08a061d
+08d0000
diff -ruN a/tests/cases/model_towers.hex b/tests/cases/model_towers.hex
--- a/tests/cases/model_towers.hex
+++ b/tests/cases/model_towers.hex
@@ -119,9 +119,6 @@
 0400507c0b0541b0e03e07c32084380d8360081f
 0ec020643e0d408098380280d0783f0840e0b825
 07c03080020742a00802060350700c0a82003419
-168171e413044381bc2c0a86118c5e1340e16437
-108111540f1742d0804b1600a050340c0340a42d
-0c47d188701107e15c3b16c25124260841c1d425
 1140f100450886202c72018391803b050520c077
 1e8081bc1b1f0020c47703815084470287506027
 0bc65014560545c160581b8211a07b1b0220ac36
@@ -159,9 +156,9 @@
 088650b00d1385016c521f42100c5c1b43a11c67
 15c470080004c5f16842080590bc6f1e8700d82a
 1e07c0282018c64170470845b1480e078370d87d
-130081b40b15c2e01811114701e4240241708c04
-1f0270b06a0243d154301241d18c1219c6705c02
-09014158521447b1c83b154170740a07c1009806
+08c04168171e413044381bc2c0a86118c5e1340e
+05c02108111540f1742d0804b1600a050340c034
+098060c47d188701107e15c3b16c25124260841c
 16c04028030604c0380d0ec3d0c80d07c3000838
 10c0115c1103473020530a83f0b47f0d85c1c871
 1544e018161506c1bc6d07c63028781ec1d1cc5d
@@ -199,9 +196,9 @@
 14c0c044031084c0dc7d02c140b0740782b1a029
 0f0621a8011a07c0d4141a4160203b0483f1545f
 1403e0c03e1fc50060421845b1f82a1b00a09872
-0f45f1a01503c3e04c4c0d01302c7a1900619067
-01c6c1147406c20154671c80915c5e120451d852
-10c7d0c82d0f03e1f02e1dc2017c5b1046c0907b
+19067130081b40b15c2e01811114701e42402417
+1d8521f0270b06a0243d154301241d18c1219c67
+0907b09014158521447b1c83b154170740a07c10
 1fc03088550807916c161f0140c44c088731482a
 09c680844f1182b1bc520a84f1c00904c4f18c6e
 1b45316475074471f405148131286a0fc1d0144c
@@ -239,8 +236,9 @@
 16457014580a43c17c3c0947a06876114061bc19
 0b0011c4251d47b0f84f12439040031e43112c57
 05c1f0c05f06449008341a4520b4290b87005807
-0b040188d5124a72989e2ec5604ce41f4900687d
-3a4951a00d084d704cfe1f05a1f41b3006804831
+03c750f45f1a01503c3e04c4c0d01302c7a19006
+0584801c6c1147406c20154671c80915c5e12045
+1c47a10c7d0c82d0f03e1f02e1dc2017c5b1046c
 274c3208013603538071230cf21ca507c3d2ccb4
 2f81f08c270e44a04cfe390520140c280543f850
 38cc40b4e7154a0100bc18c16034d42b80927c4d
@@ -279,8 +277,8 @@
 224b30dc1932c19220d21f4f2210dd3289706c6b
 0a8fe3447c034710c0182e00c134043ecfd254da
 2b4d23c8341580a19008180bd06876084f225c69
-314ce2d42426c8c154680b484088bf1e86023890
-2408e16c3b02cc72e08a358b4318e22d04e2f0f1
+238900b040188d5124a72989e2ec5604ce41f490
+2f0f13a4951a00d084d704cfe1f05a1f41b30068
 0882e0249c248513305a33cd72b489254f62648f
 2840d098e3338271e85615ccb350db3349010003
 304ff1c076314301e04030c2a1f049238221082a
@@ -319,8 +317,8 @@
 1e407138bd114740f889178572881309c9109856
 2dcbd010c72fca92f42637067034db2484f1549e
 26021200ee17c93368a01f03b348562303836c5d
-1c8511a88c2c8a21cc0b09c0c24c7333cd33e819
-0906e0f83e1884a11481304450bcea0b4622943b
+3e819314ce2d42426c8c154680b484088bf1e860
+2943b2408e16c3b02cc72e08a358b4318e22d04e
 268b31c41b22859140a3218973d44803c3c2fc7d
 3d80038c761ac2f1c80b21cf2398630a4771084e
 0300b2a4820d8d5088de138ee2b8a036c673e435
@@ -359,7 +357,8 @@
 3c45619c50160e60c8ee3e4c325cdf31c5516c1e
 064fd0f4d510c7c3a8af230ca2ac8b360183344b
 3848e2300b078e81ace204c9c208c7194cd0042c
-f58cbd2c7397cc78bc1fa468f176af5b87dffee9
+2d0ba1c8511a88c2c8a21cc0b09c0c24c7333cd3
+320630906e0f83e1884a11481304450bcea0b462
 75eddbf54c3c554454652c82b67cbb0351c15171
 33961033f518d1a62544dc42a0040a6cc42685b4
 4db502a5a2f8507466c4deb7467dd1eda50c2265
@@ -399,7 +398,7 @@
 24c2eab0da81c6ccd4dda17f7b3a7fa213fa64e3
 b3cfdc64cf3ebd76042213356b0184b839c79341
 08b7c841660d43cd87215e160d94112ea363a24d
-725da99cba13cc15fc5d6645a95092143c5737c3
+737c3f58cbd2c7397cc78bc1fa468f176af5b87d
 8c53c39ba8ab5a2a10cc5e7c3f646bcb53130004
 50b4d8c0d36dfc9a54c4d5126d4b6bd0ff013244
 8699adc47e3bb2f5891c215a7ad596febd686da5
@@ -439,7 +438,7 @@
 7be257c6c4c41432f7996809ecd2607bf7da8920
 c5bf3ac126f892e6e8e138993bd58f6b85f76bf8
 f6f3204ff66162e8504c5b5f2cc06e66a2a1d6a0
-bd1bb4434f219dd53e0485d70d6698ef700de63c
+de63c725da99cba13cc15fc5d6645a95092143c5
 37941e6e9c282a577b038fc02fce883ff703ed01
 bc07781c0ba78220e81a7253ac2f64fb4dcc3be2
 f423af7a0b4ed8edbc04e65bbc32fe727bef7c23
@@ -479,8 +478,7 @@
 4cf5c60b666cf8a16584ca0f1ac74f233a70c8fa
 bcfc66b60ca5f18f9235cb4c2af73a77840b4575
 520c08f3704b3d86edb613461ad25640f0832f0b
-00c0f01012014120380a0301202c0f0400002000
-01c060080c0080002c07010070180d0440700414
+0c98fbd1bb4434f219dd53e0485d70d6698ef700
 0340c0380202c0e04c0003809028120280104807
 01001008090240403809044120000202c0900002
 01c13018100080f0501000c0603c0100c1402412
@@ -519,6 +517,8 @@
 02404010100200c02006024140300f0341204807
 04c0803c07014140141001c080300a018030500f
 02c0b00c060401102405034070340b0400e00c0c
+0180100c0f01012014120380a0301202c0f04000
+0400901c060080c0080002c07010070180d04407
 ffffffffffffffffffffffffffffffffffffffff
 ffffffffffffffffffffffffffffffffffffffff
 ffffffffffffffffffffffffffffffffffffffff
@@ -559,8 +559,6 @@
 ffffffffffffffffffffffffffffffffffffffff
 ffffffffffffffffffffffffffffffffffffffff
 ffffffffffffffffffffffffffffffffffffffff
-02c100280b04c050240504c0c03c030380502401
-0400a00c120100201c00008020180a01c0e03c08
 0401103c120340f04401050140180a0080b01c10
 0100b040010001204c000180101c0502c0402405
 010020500600c1102c0a03008050140400302c07
@@ -599,7 +597,8 @@
 0100304c1302007030050300c03c12020120040e
 04c0f0240d0280e0280001410040120400400c13
 03c05000050240302c020140b02c0b0300b03804
-0b8333c82b4941b1180f2a8d7444a624c9d2b489
+03c1102c100280b04c050240504c0c03c0303805
+01c080400a00c120100201c00008020180a01c0e
 438af3d0d311829288bb288633850f1483b1d817
 03cd210c613e88413886364ea07c1d48d0c2e424
 00015258922f84324cb9014331543b2148b050a6
@@ -639,7 +638,7 @@
 2d902024081183c2c8471e10c108183d48c2a448
 06c582588732d0a48118054fe4a90b270b8004af
 34c99470812d09a480d32a871014771b40247050
-0600647cf2468f21347316c394a87e16ca2278b7
+278b70b8333c82b4941b1180f2a8d7444a624c9d
 008c211c5f0fd1e21c9d0fc0348c09110244351d
 050560b88538d19478b8368533e0a1388de33ce5
 3d4732e9094580b06c163651a18cf70589e43cf9
@@ -679,7 +678,7 @@
 3acf1278f614033310de0c881045231fc733a917
 394cd215014089c1b8c43d099000f3129004a8b3
 40c9a0208f1b06c3801821c941b49c094a74145f
-02cf920c3a074f4214dc32d20278e635d0735521
+355210600647cf2468f21347316c394a87e16ca2
 304de3f4ec0e8cd29c1f294fe004b0104d634d26
 46c4b0b88e44c5c4442605c4037c830f8f32e50b
 1b09a0fc22084870652022d141583a258020ed12
@@ -719,6 +718,7 @@
 2c0aa120be0487c408a93a4624800b2208d3d48e
 3304d3b91425cd42745930c213f4592452431d18
 4590202897118482dcd30c89003c4d2a90b2742b
+0387502cf920c3a074f4214dc32d20278e635d07
 01427130bb0205e1c81b21c761d46a1c87c098b9
 1082e268bc2f0a12fc8f2d48c26411094c50b416
 2d09c24c760389a00c721c4521386e2cc6526494

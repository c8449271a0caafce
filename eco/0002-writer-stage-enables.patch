--- a/rtl/srs_back_writer.sv
+++ b/rtl/srs_back_writer.sv
@@ -260,18 +260,21 @@
       engine3 <= engine2;
       engine4 <= engine3;
     end
-    tag1          <= current;
-    retire1       <= pick_retire;
-    slot1         <= desc.slot;
-    user1         <= desc.u0 + 6'(job_index);
-    index1        <= job_index;
-    lost1         <= pick_lost;
-    first1        <= desc.first;
-    last1         <= desc.last;
-    seg1          <= desc.seg;
-    ant1          <= desc.ant;
-    occupied_m1_1 <= desc.occupied_m1;
-    lsig1         <= desc.lsig;
+    // a stage's fields load only with a job, and are read only while their stage is valid
+    if (pick) begin
+      tag1          <= current;
+      retire1       <= pick_retire;
+      slot1         <= desc.slot;
+      user1         <= desc.u0 + 6'(job_index);
+      index1        <= job_index;
+      lost1         <= pick_lost;
+      first1        <= desc.first;
+      last1         <= desc.last;
+      seg1          <= desc.seg;
+      ant1          <= desc.ant;
+      occupied_m1_1 <= desc.occupied_m1;
+      lsig1         <= desc.lsig;
+    end
   end
 
   // fields read from the held done slot; a lost window reads zeros
@@ -336,19 +339,22 @@
     end else begin
       valid2 <= valid1;
     end
-    tag2      <= tag1;
-    retire2   <= retire1;
-    slot2     <= slot1;
-    user2     <= user1;
-    index2    <= index1;
-    lost2     <= lost1;
-    first2    <= first1;
-    last2     <= last1;
-    seg2      <= seg1;
-    ant2      <= ant1;
-    lsig2     <= lsig1;
-    peak_log2 <= peak_log1;
-    phase2    <= phase1;
+    // stage 2 loads with a job in stage 1
+    if (valid1) begin
+      tag2      <= tag1;
+      retire2   <= retire1;
+      slot2     <= slot1;
+      user2     <= user1;
+      index2    <= index1;
+      lost2     <= lost1;
+      first2    <= first1;
+      last2     <= last1;
+      seg2      <= seg1;
+      ant2      <= ant1;
+      lsig2     <= lsig1;
+      peak_log2 <= peak_log1;
+      phase2    <= phase1;
+    end
   end
 
   logic [15:0] table_cos;
@@ -409,21 +415,24 @@
     end else begin
       valid3 <= valid2;
     end
-    tag3      <= tag2;
-    retire3   <= retire2;
-    slot3     <= slot2;
-    user3     <= user2;
-    index3    <= index2;
-    lost3     <= lost2;
-    first3    <= first2;
-    last3     <= last2;
-    seg3      <= seg2;
-    ant3      <= ant2;
-    lsig3     <= lsig2;
-    peak_log3 <= peak_log2;
-    cosine3   <= cosine2;
-    sine3     <= sine2;
-    word0_3   <= memory_rdata;
+    // stage 3 loads with a job in stage 2; word0 arrives in the cycle after its read in stage 1
+    if (valid2) begin
+      tag3      <= tag2;
+      retire3   <= retire2;
+      slot3     <= slot2;
+      user3     <= user2;
+      index3    <= index2;
+      lost3     <= lost2;
+      first3    <= first2;
+      last3     <= last2;
+      seg3      <= seg2;
+      ant3      <= ant2;
+      lsig3     <= lsig2;
+      peak_log3 <= peak_log2;
+      cosine3   <= cosine2;
+      sine3     <= sine2;
+      word0_3   <= memory_rdata;
+    end
   end
 
   // rotation multipliers, shared by the two stages of a job: xI*c and xQ*s in
@@ -456,11 +465,14 @@
     end
   end
 
+  // the operands serve a job in stages 3 and 4, so they load with a job in stage 2 or 3
   always_ff @(posedge clk) begin
-    factor_re   <= operand_x;
-    factor_im   <= operand_y;
-    coef_for_re <= valid3 ? sine3 : cosine2;
-    coef_for_im <= valid3 ? cosine3 : sine2;
+    if (valid2 || valid3) begin
+      factor_re   <= operand_x;
+      factor_im   <= operand_y;
+      coef_for_re <= valid3 ? sine3 : cosine2;
+      coef_for_im <= valid3 ? cosine3 : sine2;
+    end
   end
 
   assign re_high = factor_re * signed'(coef_for_re[15:8]);
@@ -491,24 +503,30 @@
     end else begin
       valid4 <= valid3;
     end
-    tag4         <= tag3;
-    retire4      <= retire3;
-    slot4        <= slot3;
-    user4        <= user3;
-    index4       <= index3;
-    lost4        <= lost3;
-    first4       <= first3;
-    last4        <= last3;
-    seg4         <= seg3;
-    ant4         <= ant3;
-    lsig4        <= lsig3;
-    peak_log4    <= peak_log3;
-    word0_4      <= word0_3;
-    word1_4      <= memory_rdata[54:0];
-    products[0]  <= re_high;
-    products[1]  <= re_low;
-    products[2]  <= im_high;
-    products[3]  <= im_low;
+    // stage 4 loads with a job in stage 3; word1 arrives in the cycle after its read in stage 2
+    if (valid3) begin
+      tag4         <= tag3;
+      retire4      <= retire3;
+      slot4        <= slot3;
+      user4        <= user3;
+      index4       <= index3;
+      lost4        <= lost3;
+      first4       <= first3;
+      last4        <= last3;
+      seg4         <= seg3;
+      ant4         <= ant3;
+      lsig4        <= lsig3;
+      peak_log4    <= peak_log3;
+      word0_4      <= word0_3;
+      word1_4      <= memory_rdata[54:0];
+    end
+    // the products of both passes, at the ends of stages 3 and 4
+    if (valid3 || valid4) begin
+      products[0]  <= re_high;
+      products[1]  <= re_low;
+      products[2]  <= im_high;
+      products[3]  <= im_low;
+    end
   end
 
   // rotated coefficient, rounded to 16 bits: RI in stage 4, RQ in stage 5
@@ -594,17 +612,20 @@
     end else begin
       valid5 <= valid4;
     end
-    retire5 <= retire4;
-    slot5   <= slot4;
-    user5   <= user4;
-    index5  <= index4;
-    last5   <= last4;
-    seg5    <= seg4;
-    ant5    <= ant4;
-    lsig5   <= lsig4;
-    coef_re5 <= rounded;
-    word0_5 <= {new_t, new_kpk, new_lpk, new_sacc};
-    word1_5 <= {9'd0, new_lostf, new_ncacc, new_nacc};
+    // stage 5 loads with a job in stage 4
+    if (valid4) begin
+      retire5 <= retire4;
+      slot5   <= slot4;
+      user5   <= user4;
+      index5  <= index4;
+      last5   <= last4;
+      seg5    <= seg4;
+      ant5    <= ant4;
+      lsig5   <= lsig4;
+      coef_re5 <= rounded;
+      word0_5 <= {new_t, new_kpk, new_lpk, new_sacc};
+      word1_5 <= {9'd0, new_lostf, new_ncacc, new_nacc};
+    end
   end
 
   logic [9:0]  signal_log5;
@@ -653,21 +674,24 @@
     end else begin
       valid6 <= valid5;
     end
-    retire6     <= retire5;
-    slot6       <= slot5;
-    user6       <= user5;
-    index6      <= index5;
-    last6       <= last5;
-    seg6        <= seg5;
-    ant6        <= ant5;
-    coef6       <= {rounded, coef_re5};
-    word1_6     <= word1_5;
-    signal_log6 <= signal_log5;
-    noise_log6  <= noise_log5;
-    count_log6  <= count_log5;
-    reference6  <= reference5;
-    kpk6        <= word0_5[56:51];
-    t6          <= word0_5[63:57];
+    // stage 6 loads with a job in stage 5
+    if (valid5) begin
+      retire6     <= retire5;
+      slot6       <= slot5;
+      user6       <= user5;
+      index6      <= index5;
+      last6       <= last5;
+      seg6        <= seg5;
+      ant6        <= ant5;
+      coef6       <= {rounded, coef_re5};
+      word1_6     <= word1_5;
+      signal_log6 <= signal_log5;
+      noise_log6  <= noise_log5;
+      count_log6  <= count_log5;
+      reference6  <= reference5;
+      kpk6        <= word0_5[56:51];
+      t6          <= word0_5[63:57];
+    end
   end
 
   logic [7:0]         reference_log6;
@@ -705,21 +729,24 @@
     end else begin
       valid7 <= valid6;
     end
-    retire7     <= retire6;
-    slot7       <= slot6;
-    user7       <= user6;
-    index7      <= index6;
-    last7       <= last6;
-    seg7        <= seg6;
-    ant7        <= ant6;
-    coef7       <= coef6;
-    difference7 <= difference6;
-    signal_log7 <= signal_log6;
-    kpk7        <= kpk6;
-    t7          <= t6;
-    word1_7     <= word1_6[54:0];
-    lostf7      <= word1_6[54];
-    nonoise7    <= word1_6[53:42] == 12'd0;
+    // stage 7 loads with a job in stage 6
+    if (valid6) begin
+      retire7     <= retire6;
+      slot7       <= slot6;
+      user7       <= user6;
+      index7      <= index6;
+      last7       <= last6;
+      seg7        <= seg6;
+      ant7        <= ant6;
+      coef7       <= coef6;
+      difference7 <= difference6;
+      signal_log7 <= signal_log6;
+      kpk7        <= kpk6;
+      t7          <= t6;
+      word1_7     <= word1_6[54:0];
+      lostf7      <= word1_6[54];
+      nonoise7    <= word1_6[53:42] == 12'd0;
+    end
   end
 
   logic signed [26:0] scaled7;
@@ -746,15 +773,18 @@
     end else begin
       valid8 <= valid7;
     end
-    retire8 <= retire7;
-    slot8   <= slot7;
-    user8   <= user7;
-    index8  <= index7;
-    last8   <= last7;
-    seg8    <= seg7;
-    ant8    <= ant7;
-    coef8   <= coef7;
-    result8 <= {7'd0, nonoise7, lostf7, t7, snr7, 6'd0, signal_log7, 2'd0, kpk7, 2'd0, user7};
+    // stage 8 loads with a job in stage 7
+    if (valid7) begin
+      retire8 <= retire7;
+      slot8   <= slot7;
+      user8   <= user7;
+      index8  <= index7;
+      last8   <= last7;
+      seg8    <= seg7;
+      ant8    <= ant7;
+      coef8   <= coef7;
+      result8 <= {7'd0, nonoise7, lostf7, t7, snr7, 6'd0, signal_log7, 2'd0, kpk7, 2'd0, user7};
+    end
   end
 
   // even-antenna coefficients wait here for their odd partner
@@ -787,11 +817,17 @@
       chan_write   <= valid8 && ant8[0];
       inflight_dec <= valid8 && retire8;
     end
-    chan_entry        <= {user8, seg8};
-    chan_column       <= ant8[2:1];
-    chan_data         <= {coef8, hold[index8]};
-    chan_last         <= last8;
-    inflight_dec_slot <= slot8;
+    // the channel store reads the pair only with chan_write, and the slot counters read
+    // the slot only with inflight_dec
+    if (valid8 && ant8[0]) begin
+      chan_entry  <= {user8, seg8};
+      chan_column <= ant8[2:1];
+      chan_data   <= {coef8, hold[index8]};
+      chan_last   <= last8;
+    end
+    if (valid8 && retire8) begin
+      inflight_dec_slot <= slot8;
+    end
   end
 
   // a job of the next transform reads a user's words only after every job of

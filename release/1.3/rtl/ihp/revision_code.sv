(* keep_hierarchy *)
module revision_code (
  output logic [3:0] kit,
  output logic [3:0] metal
);

  // every bit has a tie-high and a tie-low cell of its own, so a metal-only
  // change can move the bit's net to the other cell; the unused cell stays
  (* keep *) logic [3:0] kit_high;
  (* keep *) logic [3:0] kit_low;
  (* keep *) logic [3:0] metal_high;
  (* keep *) logic [3:0] metal_low;

  (* dont_touch = "true" *) sg13g2_tiehi u_kit0_high (.L_HI(kit_high[0]));
  (* dont_touch = "true" *) sg13g2_tielo u_kit0_low (.L_LO(kit_low[0]));
  (* dont_touch = "true" *) sg13g2_tiehi u_kit1_high (.L_HI(kit_high[1]));
  (* dont_touch = "true" *) sg13g2_tielo u_kit1_low (.L_LO(kit_low[1]));
  (* dont_touch = "true" *) sg13g2_tiehi u_kit2_high (.L_HI(kit_high[2]));
  (* dont_touch = "true" *) sg13g2_tielo u_kit2_low (.L_LO(kit_low[2]));
  (* dont_touch = "true" *) sg13g2_tiehi u_kit3_high (.L_HI(kit_high[3]));
  (* dont_touch = "true" *) sg13g2_tielo u_kit3_low (.L_LO(kit_low[3]));
  (* dont_touch = "true" *) sg13g2_tiehi u_metal0_high (.L_HI(metal_high[0]));
  (* dont_touch = "true" *) sg13g2_tielo u_metal0_low (.L_LO(metal_low[0]));
  (* dont_touch = "true" *) sg13g2_tiehi u_metal1_high (.L_HI(metal_high[1]));
  (* dont_touch = "true" *) sg13g2_tielo u_metal1_low (.L_LO(metal_low[1]));
  (* dont_touch = "true" *) sg13g2_tiehi u_metal2_high (.L_HI(metal_high[2]));
  (* dont_touch = "true" *) sg13g2_tielo u_metal2_low (.L_LO(metal_low[2]));
  (* dont_touch = "true" *) sg13g2_tiehi u_metal3_high (.L_HI(metal_high[3]));
  (* dont_touch = "true" *) sg13g2_tielo u_metal3_low (.L_LO(metal_low[3]));

  // KIT 1 (IHP SG13G2), METAL 2
  assign kit = {kit_low[3], kit_low[2], kit_low[1], kit_high[0]};
  assign metal = {metal_low[3], metal_low[2], metal_high[1], metal_low[0]};

endmodule

# cfr_top_p1: the one-peak pass as the top's hardened block, for both revisions
[[macro]]
name = "cfr_pass_p1"
lef = "$pass_views/cfr_pass_p1.lef"
gds = "$pass_gds"
lib = { slow = "$pass_views/cfr_pass_p1_ss.lib", typical = "$pass_views/cfr_pass_p1_tt.lib", fast = "$pass_views/cfr_pass_p1_ff.lib" }

# cfr_top: the two-peak pass as the top's hardened block, for both revisions of both speed grades
[[macro]]
name = "cfr_pass"
lef = "$pass_views/cfr_pass.lef"
gds = "$pass_gds"
lib = { slow = "$pass_views/cfr_pass_ss.lib", typical = "$pass_views/cfr_pass_tt.lib", fast = "$pass_views/cfr_pass_ff.lib" }

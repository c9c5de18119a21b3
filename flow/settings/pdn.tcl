# Power grid settings

set pdn_rail_width 0.018
set pdn_m5_pitch 5.4
set pdn_m5_macro_pitch 2.16
set pdn_m6_pitch 5.4
set pdn_m7_width 0.544
set pdn_m8_width 1.6
set pdn_m8_pitch 12.0
set pdn_m9_width 1.6
set pdn_m9_pitch 23.808

# A0's slot on the chip, which D8C takes: die, M7 bus stripes and bump columns, as A0's
# released layout r21 has them (runs/views_a0.csv). make check-lef-a0 compares D8C's LEF
# with A0's, the stripes among it, and make ir compares the bump points that D8C's
# configuration lists with those its grid gives.

# die in um
set a0_die_width 347.76
set a0_die_height 173.88

# M7 bus stripes, west and east edge in um: the gaps between the M7 obstructions of A0's LEF
set a0_stripes {{47.792 71.024} {105.072 128.240} {162.288 185.456} {219.504 242.736} {276.784 299.952}}

# Bump columns: the centrelines of A0's six bank channels, each with its M9 pairs at the
# offsets below. A0's bumps land on the centre pair, VDD 1.6 um west and VSS 1.6 um east.
set a0_bump_columns {30.743 87.983 145.223 202.463 259.703 316.943}
set a0_m9_width 1.6
set a0_m9_pair_offsets {-14.4 -7.2 0.0 7.2 14.4}

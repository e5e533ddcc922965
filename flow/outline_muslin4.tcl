# Muslin-PRP4, four tones: from the first four-tone synthesis at 53% utilization
set die_side 2406.0
set core_box {390.72 389.34 2015.04 2014.74}

# Table columns on the core's middle, set a little low so that the tables, each on the row grid,
# end 88.4 um from the south bank and 88.3 um from the north one. That leaves one whole row for
# the banks' read registers between the halos at both ends of the low-gain column.
set column_centre_y 812.50

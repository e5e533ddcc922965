# Muslin-PRP4, four tones: from the first four-tone synthesis at 53% utilization
set die_side 2406.0
set core_box {390.72 389.34 2015.04 2014.74}

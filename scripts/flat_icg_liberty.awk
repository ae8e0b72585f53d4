# Copy of a Liberty file whose clock gates pass both clock edges with the test enable held

# The kit's ICG cells give their CLK to GCLK arc a condition (ENA or SE) that
# carries the falling edge only. Once case analysis holds SE at 1, OpenSTA takes
# the condition as true, drops the unconditional arc with the rising edge, and
# leaves every register behind the gate without a clock. Without the condition
# the arcs stay, with the same tables.
{
  opens = gsub(/\{/, "{")
  closes = gsub(/\}/, "}")
}

/^[ \t]*cell[ \t]*\(/ { in_icg = ($0 ~ /cell[ \t]*\([ \t]*"?ICG/); cell_depth = depth }
in_icg && /^[ \t]*pin[ \t]*\([ \t]*"?GCLK/ { in_gclk = 1; gclk_depth = depth }
in_gclk && /^[ \t]*timing[ \t]*\(/ { in_timing = 1; timing_depth = depth }

in_timing && /^[ \t]*(when|sdf_cond)[ \t]*:/ { dropped++; next }

{
  print
  depth += opens - closes
  if (in_timing && depth <= timing_depth) in_timing = 0
  if (in_gclk && depth <= gclk_depth) in_gclk = 0
  if (in_icg && depth <= cell_depth) in_icg = 0
}

END {
  if (!dropped) { print "flat_icg_liberty: no clock gate condition found in " FILENAME > "/dev/stderr"; exit 1 }
}

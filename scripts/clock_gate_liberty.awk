# Copy of a sequential Liberty file without the conditions on the clock gates' output arcs
# The kit conditions each clock-to-GCLK arc on the enables. Under case analysis on SE (scan_en) the timer then
# drops the rising clock behind every gate, and the flops behind it look unclocked for setup and hold.

/^    pin \(/ {
  gated_clock = ($0 ~ /pin \(GCLK\)/)
}
/^      timing \(\) \{/ {
  arc = gated_clock
}
/^      internal_power/ {
  arc = 0
}
arc && /^        when : / {
  next
}
{
  print
}

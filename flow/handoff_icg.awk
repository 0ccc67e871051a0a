# Run-time copy of a sequential cell library for OpenSTA, whose clock gates pass no clock edge while their test
# enable is held at 1 (scan shift) as long as the clock-to-GCLK arcs of the open gate carry their when condition.
# The condition is dropped from those arcs alone.
/^    pin \(/ { pin = $0 }
/^      timing \(\) \{/ { timing = 1 }
/^      \}$/ { timing = 0 }
timing && pin ~ /\(GCLK\)/ && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ { sub(/when : .*/, "") }
{ print }

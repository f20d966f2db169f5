# Bad input of tests/check_handoff.sh: the SS model asks 6 ps less setup of s_axis_tvalid
/^    pin\("/ { pin = $0 }
/timing_type : / { type = $3 }
pin ~ /"s_axis_tvalid"/ && type == "setup_rising;" && /values\("/ {
    split($0, parts, "\"")
    sub(/values\("[^"]*"\)/, sprintf("values(\"%.5f\")", parts[2] - 6.0))
}
{ print }

# Flow settings with a turned staging buffer and signals on M8, for the floorplan check
set band_plan {
    {0 offset0 R0} {0 offset1 MY} channel
    {0 offset2 R0} {0 leaf MY} channel
    {1 offset0 R0} {1 offset1 MY} channel
    {1 offset2 R0} {1 leaf MY} channel
    {0 staging R90} channel
    {1 staging R0}
}
set_routing_layers -signal M2-M8 -clock M4-M7

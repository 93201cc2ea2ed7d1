# Activity settings of release 2.0

# Toggle rates of release 1.2's workload run, counted in cycles of the core clock
set activity_file eco/final_power/activity.txt
set activity_clock clk

# Net weights in global placement. The placer shortens the sum of weight times length, and a net's switching
# power goes with its toggles times its length, so a busy net weighs 1 + gain x toggles per cycle, rounded
# (2 for random data, which toggles 0.5 times a cycle). Nets of 0.2 toggles a cycle and more carried 3.8 of
# the 4.8 mW of switching power outside the clock tree in run 031. The others keep a weight of 1. With a
# gain of 4 the datapath of release 2.0 packed so tightly that global routing ended one track over the
# adjusted capacity on Metal2.
set weight_floor 0.2
set weight_gain 2

# Input port buffers on busy nets, sized to their loads. The repairs leave port buffers alone, so each is
# given the size at which it and its loads draw least at the slow corner with the workload's activity. A
# size must keep the release's setup margin of 0.25 ns at the buffer (or the slack it had, where that is
# less), and an edge at its loads within 1.5 ns, 60% of the library's 2.51 ns limit, since the routed wires
# come out longer than the placement estimate. A stronger buffer sharpens the edge at the loads, but in
# layouts of release 1.2's RTL its own internal power outweighed what the loads saved.
set port_driver_toggles 0.2
set port_driver_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set port_driver_setup_margin 0.25
set port_driver_slew_limit 1.5

# Hand-off views committed in handoff/, each equal to the one that make views builds
[[rebuilt]]
committed = "handoff/dolina_rfl4.lef"
built = "build/dolina_rfl4/views/dolina_rfl4.lef"

[[rebuilt]]
committed = "handoff/dolina_rfl4_*.lib"
built = "build/dolina_rfl4/views/dolina_rfl4_*.lib"

[[rebuilt]]
committed = "handoff/dolina_rfl4_*.sdc"
built = "build/dolina_rfl4/views/dolina_rfl4_*.sdc"

[[rebuilt]]
committed = "handoff/dolina_rfl4_pins_*.txt"
built = "build/dolina_rfl4/views/dolina_rfl4_pins_*.txt"

# laypnr: time placement as sign-off will read it, on estimated wires
set_signoff_aim -placed

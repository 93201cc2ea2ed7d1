# Settings of release 1.2's change in the metal layers

# Spare cells of release 1.1, by name, and the pins of each kind that the patch uses
set spare_pattern spare_*
set spare_masters {
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    o21ai sg13g2_o21ai_1
    a21oi sg13g2_a21oi_1
    mux2  sg13g2_mux2_1
    buf   sg13g2_buf_4
}
set spare_inputs {
    nand2 {A B}
    nor2  {A B}
    inv   {A}
    o21ai {A1 A2 B1}
    a21oi {A1 A2 B1}
    mux2  {A0 A1 S}
    buf   {A}
}
set spare_outputs {
    nand2 Y
    nor2  Y
    inv   Y
    o21ai Y
    a21oi Y
    mux2  X
    buf   X
}

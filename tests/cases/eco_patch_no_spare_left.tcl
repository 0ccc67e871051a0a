# More NAND2 gates than the layout has free NAND2 spares (69)
for {set gate 0} {$gate < 70} {incr gate} {
  spare_gate extra_$gate NAND2x1_ASAP7_75t_R {A {rebuffer26 Y} B {rebuffer26 Y}}
}

/* Cells of the ECO net tests, with the pins and functions of their kit namesakes */
library (eco_nets_cells) {
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (AND3x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A * B * C)"; }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A) + (!B)"; }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B)"; }
  }
  cell (NOR3x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B * !C)"; }
  }
  cell (NOR4xp25_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (D) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B * !C * !D)"; }
  }
  cell (TIEHIx1_ASAP7_75t_R) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}

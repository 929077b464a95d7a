/* A few cells of the kit, written out with only what the scan shift check reads */
library (scan_case_cells) {

  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }

  cell (AND2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }

  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) {
      direction : output;
      function : "0";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }

  cell (SDFHx1_ASAP7_75t_R) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }

  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      direction : output;
      state_function : "CLK & IQ";
    }
    pin (CLK) {
      direction : input;
    }
    pin (ENA) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
  }

}

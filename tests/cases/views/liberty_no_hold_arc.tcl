# A load data pin whose hold arc has become a non-sequential check
edit_once {(pin\("load_data\[5\]"\) \{.*?timing_type : )hold_rising} {\1non_seq_hold_rising}

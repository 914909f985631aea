{input_queue.g_entry[1].entry_data[126]$_DFF_P_/D}

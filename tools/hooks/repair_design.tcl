# scan enable is under case analysis, which laypnr's repair passes over unless told
repair_design -case_ports

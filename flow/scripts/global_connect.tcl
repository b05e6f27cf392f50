# buffers and resized cells added by the step join the supply nets
global_connect

# Supply pins of the cells that placement added (port and repair buffers)
global_connect

# Supply pins of the buffers and resized cells that placement repair added
global_connect

# Supply pins of the buffers that placement and repair added since the grid was built
global_connect

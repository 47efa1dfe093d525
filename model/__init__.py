# Cliffrose-MDE reference model

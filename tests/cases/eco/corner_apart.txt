apart
